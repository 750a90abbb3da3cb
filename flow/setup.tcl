source flow/config.tcl

set_thread_count $threads
file mkdir $reports

# LIBRARIES
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib $slow_libs {
  read_liberty $lib
}

# Settings that only the present router understands stay with the tools.
if {[file exists tools/pnr_hooks.tcl]} {
  source tools/pnr_hooks.tcl
}

# Each functional mode gets its own scene at the slow corner.
proc read_constraints {} {
  global modes slow_libs
  foreach mode $modes {
    read_sdc -mode $mode constraints/$mode.sdc
  }
  foreach mode $modes {
    define_scene ss_$mode -mode $mode -liberty $slow_libs
  }
}

proc set_wire_values {} {
  global platform_dir
  source $platform_dir/setRC.tcl
}

proc load_stage {database} {
  global dont_use
  read_db $database
  read_constraints
  set_wire_values
  set_dont_use $dont_use
}

proc report_stage {stage} {
  global reports modes
  foreach mode $modes {
    set scene ss_$mode
    set wns [worst_slack -max -scene $scene]
    set tns [total_negative_slack -max -scene $scene]
    puts [format "%s %s: worst slack %.1f ps, total negative slack %.1f ps" $stage $mode $wns $tns]
    report_checks -path_delay max -scenes $scene -group_path_count 20 -format end > $reports/${stage}_${mode}_ends.rpt
    report_checks -path_delay max -scenes $scene -group_path_count 5 -fields {slew cap fanout} -digits 1 > $reports/${stage}_${mode}_paths.rpt
  }
  report_design_area
}
