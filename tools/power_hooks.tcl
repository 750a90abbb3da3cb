# An instance's power in the supply analysis: the present router names the command
# set_pdnsim_inst_power, OpenROAD psm::set_inst_power. Sourced by scripts/ir_breakdown.tcl, so
# that the same script runs in either.
proc set_instance_power {inst watts} {
  if {[info commands set_pdnsim_inst_power] ne ""} {
    set_pdnsim_inst_power -inst [$inst getName] -power $watts
  } else {
    psm::set_inst_power $inst [sta::cmd_scene] $watts
  }
}
