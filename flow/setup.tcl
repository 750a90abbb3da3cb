source flow/config.tcl

if {![info exists with_fast_corner]} {
  set with_fast_corner 0
}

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
if {$with_fast_corner} {
  foreach lib $fast_libs {
    if {$lib ni $slow_libs} {
      read_liberty $lib
    }
  }
}

# Settings that only the present router understands stay with the tools.
if {[file exists tools/pnr_hooks.tcl]} {
  source tools/pnr_hooks.tcl
}

# Each functional mode gets a scene at the slow corner. Once hold counts, every mode, scan
# shift too, also gets one at the fast corner.
proc read_constraints {} {
  global modes hold_modes slow_libs fast_libs with_fast_corner
  set all_modes [expr {$with_fast_corner ? $hold_modes : $modes}]
  foreach mode $all_modes {
    read_sdc -mode $mode constraints/$mode.sdc
  }
  foreach mode $all_modes {
    define_scene ss_$mode -mode $mode -liberty $slow_libs
    if {$with_fast_corner} {
      define_scene ff_$mode -mode $mode -liberty $fast_libs
    }
  }
}

proc set_wire_values {} {
  global platform_dir
  source $platform_dir/setRC.tcl
}

# The extraction reaches the timer through a SPEF file, read for every scene as sign-off reads it
# for each corner.
proc extract_wires {spef} {
  global platform_dir hold_modes modes with_fast_corner
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $spef
  foreach mode [expr {$with_fast_corner ? $hold_modes : $modes}] {
    foreach corner [expr {$with_fast_corner ? {ss ff} : {ss}}] {
      read_spef -corner ${corner}_$mode $spef
    }
  }
}

proc load_stage {database} {
  global dont_use
  read_db $database
  read_constraints
  set_wire_values
  set_dont_use $dont_use
}

proc report_stage {stage} {
  global reports modes hold_modes with_fast_corner
  foreach mode $modes {
    set scene ss_$mode
    set wns [worst_slack -max -scene $scene]
    set tns [total_negative_slack -max -scene $scene]
    puts [format "%s %s: worst slack %.1f ps, total negative slack %.1f ps" $stage $mode $wns $tns]
    report_checks -path_delay max -scenes $scene -group_path_count 20 -format end > $reports/${stage}_${mode}_ends.rpt
    report_checks -path_delay max -scenes $scene -group_path_count 5 -fields {slew cap fanout} -digits 1 > $reports/${stage}_${mode}_paths.rpt
  }
  if {$with_fast_corner} {
    foreach mode $hold_modes {
      foreach corner {ss ff} {
        set scene ${corner}_$mode
        puts [format "%s %s: worst hold slack %.1f ps, total %.1f ps" $stage $scene \
          [worst_slack -min -scene $scene] [total_negative_slack -min -scene $scene]]
      }
      report_checks -path_delay min -scenes ff_$mode -group_path_count 10 -format end > $reports/${stage}_${mode}_hold.rpt
    }
  }
  report_design_area
}
