source flow/setup.tcl
source flow/scan.tcl

read_verilog $build/1_synth.v
link_design $design

# CORE SIZE
# The core holds the cells (counted with their scan twins) and every macro, in the frozen outline.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [scan_twin [$inst getMaster]]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

foreach lib [[ord::get_db] getLibs] {
  set site_db [$lib findSite $site]
  if {$site_db ne "NULL"} break
}
set site_width [expr {[$site_db getWidth] / double($dbu)}]
set row_height [expr {[$site_db getHeight] / double($dbu)}]
lassign $core_outline core_width core_height
set core_width [expr {round($core_width / $site_width) * $site_width}]
set core_height [expr {round($core_height / $row_height) * $row_height}]
puts [format "Core %.2f x %.2f um for %.0f um2 of cells and %.0f um2 of macros, %.1f%% utilization" \
  $core_width $core_height $cell_area $macro_area \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

set core_x0 $core_space
set core_y0 $core_space
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]
initialize_floorplan -site $site \
  -die_area [list 0 0 [expr {$core_x1 + $core_space}] [expr {$core_y1 + $core_space}]] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
source $platform_dir/openRoad/make_tracks.tcl

# BUFFER SRAMS
# Two rows, flush with the north and south core edges, the lower half of the carriers in the
# north row. Clock, address and control pins
# face the middle band, and the two buffers of a carrier face each other across a pin channel.
# Each macro may move by part of a track so that its M4 pins lie on tracks, or the router
# finds no access to them.
proc snap {value grid} {
  expr {round($value / $grid) * $grid}
}

proc macro_index {inst} {
  regexp {\[(\d+)\\?\][^\[]*$} [regsub {\.u_(sram|ram|twiddle).*$} [$inst getName] ""] -> index
  return $index
}

proc macros_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [list [macro_index $inst] $inst]
    }
  }
  lmap pair [lsort -integer -index 0 $found] { lindex $pair 1 }
}

set buffers [macros_of $buffer_master]
set buffer_master_db [[ord::get_db] findMaster $buffer_master]
set buffer_width [expr {[$buffer_master_db getWidth] / double($dbu)}]
set buffer_height [expr {[$buffer_master_db getHeight] / double($dbu)}]
set row_pairs [expr {[llength $buffers] / 4}]
set pair_width [expr {2 * $buffer_width + $pin_channel}]
set row_width [expr {$row_pairs * $pair_width + ($row_pairs - 1) * $pair_gap}]
set row_x0 [snap [expr {$core_x0 + ($core_width - $row_width) / 2}] $site_width]
set north_y [expr {$core_y1 - $buffer_height}]
set south_y $core_y0
set band_y0 [expr {$south_y + $buffer_height}]
set band_y1 $north_y

set channels {}
foreach buffer $buffers {
  set index [macro_index $buffer]
  set pair [expr {($index / 2) % $row_pairs}]
  set east [expr {$index % 2}]
  set north [expr {$index < 2 * $row_pairs}]
  set x [snap [expr {$row_x0 + $pair * ($pair_width + $pair_gap) + $east * ($buffer_width + $pin_channel)}] $site_width]
  if {$north} {
    set y $north_y
    set orientation [expr {$east ? "MX" : "R180"}]
  } else {
    set y $south_y
    set orientation [expr {$east ? "R0" : "MY"}]
  }
  place_macro -macro_name [$buffer getName] -location [list $x $y] -orientation $orientation
  if {$east} {
    lappend channels [list [expr {$x - $pin_channel}] $x $north]
  }
}

# TWIDDLE SRAMS
# A row in the middle of the band, each beside the lane that reads it, with the pins of the
# west half facing west and those of the east half facing east. Where the band is too low for
# them they stand in the strips beside the buffer rows instead, alternately west and east.
set twiddles [macros_of $twiddle_master]
set twiddle_master_db [[ord::get_db] findMaster $twiddle_master]
set twiddle_width [expr {[$twiddle_master_db getWidth] / double($dbu)}]
set twiddle_height [expr {[$twiddle_master_db getHeight] / double($dbu)}]
set twiddle_count [llength $twiddles]
set twiddle_y [snap [expr {($band_y0 + $band_y1 - $twiddle_height) / 2}] $row_height]
if {$band_y1 - $band_y0 >= $twiddle_height + 2 * $twiddle_gap} {
  set twiddle_span [expr {$twiddle_count * $twiddle_width + ($twiddle_count - 1) * $twiddle_gap}]
  set twiddle_x [snap [expr {$core_x0 + ($core_width - $twiddle_span) / 2}] $site_width]
  foreach twiddle $twiddles {
    set orientation [expr {$twiddle_x < $core_x0 + $core_width / 2 ? "R0" : "MY"}]
    place_macro -macro_name [$twiddle getName] -location [list $twiddle_x $twiddle_y] -orientation $orientation
    set twiddle_x [snap [expr {$twiddle_x + $twiddle_width + $twiddle_gap}] $site_width]
  }
} else {
  puts [format "Band %.1f um is too low for the twiddle SRAMs, which go beside the rows" [expr {$band_y1 - $band_y0}]]
  set strip [expr {$row_x0 - $core_x0}]
  foreach twiddle $twiddles {
    set index [macro_index $twiddle]
    set west [expr {$index % 2 == 0}]
    set step [expr {($index / 2) * ($twiddle_height + $twiddle_gap)}]
    set y [snap [expr {$twiddle_y + ($index / 2 % 2 ? -1 : 1) * $step}] $row_height]
    if {$west} {
      set x [snap [expr {$row_x0 - $strip / 2 - $twiddle_width / 2}] $site_width]
    } else {
      set x [snap [expr {$row_x0 + $row_width + $strip / 2 - $twiddle_width / 2}] $site_width]
    }
    place_macro -macro_name [$twiddle getName] -location [list $x $y] -orientation [expr {$west ? "MY" : "R0"}]
  }
}

# ROWS AND TAPS
lassign $macro_halo halo_x halo_y
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $halo_x -halo_width_y $halo_y

# PIN CHANNELS
# Soft blockages keep the placer out of the channels, except at the band end where the
# register in front of each SRAM and its hold buffers sit. Repair may still place buffers there.
foreach channel $channels {
  lassign $channel x0 x1 north
  if {$north} {
    set box [list $x0 [expr {$north_y + $channel_open}] $x1 $core_y1]
  } else {
    set box [list $x0 $core_y0 $x1 [expr {$band_y0 - $channel_open}]]
  }
  set blockage [odb::dbBlockage_create $block {*}[lmap value $box { expr {round($value * $dbu)} }]]
  $blockage setSoft
}

# PINS
proc port_names {patterns} {
  lmap port [get_ports $patterns] { get_name $port }
}

set band_third [expr {$band_y0 + ($band_y1 - $band_y0) / 3}]
set_io_pin_constraint -region [format "left:%.2f-%.2f" $band_y0 $band_y1] \
  -pin_names [port_names {cpri_rx_* cpri_clk cpri_rst_n}]
set_io_pin_constraint -region [format "right:%.2f-%.2f" $band_third $band_y1] \
  -pin_names [port_names {up_* cfg_* pll_clk rst_n scan_clk}]
set_io_pin_constraint -region [format "right:%.2f-%.2f" $band_y0 $band_third] \
  -pin_names [port_names {test_mode scan_en scan_in* scan_out*}]
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical

# POWER
source flow/pdn.tcl

# SCAN FLOPS
swap_scan_flops

# DIVIDER IN SHIFT
# The divider loads its scan input in shift. Its scan input is tied to the value that leaves
# pll_half_clk low there, whichever output polarity synthesis gave the divider, so that the mode A
# gate's latch stays open and shuts the gate.
set divider [lindex [lsearch -all -inline -glob [lmap inst [$block getInsts] {$inst getName}] {u_clock_ctrl.half_q*}] 0]
if {$divider eq ""} {
  error "floorplan: no divider flop u_clock_ctrl.half_q*"
}
set divider [$block findInst $divider]
set inversions 1
set net [[$divider findITerm QN] getNet]
set target [[$block findInst u_clock_ctrl.u_half_buf.u_buf] findITerm A]
while {[$target getNet] ne $net} {
  set next {}
  foreach pin [$net getITerms] {
    if {![$pin isInputSignal]} continue
    set master [[[$pin getInst] getMaster] getName]
    if {[regexp {^(BUF|INV|HB)} $master]} {
      lappend next [list $pin $master]
    }
  }
  if {[llength $next] != 1} {
    error "floorplan: the divider reaches u_half_buf through [llength $next] cells, not one chain of buffers and inverters"
  }
  lassign [lindex $next 0] pin master
  if {[string match INV* $master]} {
    incr inversions
  }
  set net [[[$pin getInst] findITerm Y] getNet]
}
set tie_name [expr {$inversions % 2 ? "TIEHIx1_ASAP7_75t_L" : "TIELOx1_ASAP7_75t_L"}]
set tie_pin [expr {$inversions % 2 ? "H" : "L"}]
set tie [odb::dbInst_create $block [[ord::get_db] findMaster $tie_name] divider_scan_tie]
set tie_net [odb::dbNet_create $block divider_scan_in]
[$tie findITerm $tie_pin] connect $tie_net
[$divider findITerm SI] disconnect
[$divider findITerm SI] connect $tie_net
puts "Divider [$divider getName]: [expr {$inversions - 1}] inverters to u_half_buf, scan input tied by $tie_name"

set_routing_layers -signal $signal_layers -clock $clock_layers
report_design_area
write_db $build/2_floorplan.odb
