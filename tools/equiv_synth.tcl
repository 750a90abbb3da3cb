# The stages leave the netlist as it is, so they guide the proof of the flow's own netlist.
rename synthesize flow_synthesize
proc synthesize {args} {
  flow_synthesize {*}$args -stages $::env(EQUIV_STAGES)
}
source $env(SYNTH_SCRIPT)
