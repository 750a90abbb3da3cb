# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2, M5 straps that also cross the supply pins of the SRAMs on M4, and the main
# mesh on M8 and M9. M6 and M7 stay free for signals.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 {*}$strap_m5
if {[info exists with_end_straps] && $with_end_straps} {
  foreach offset $strap_m5_ends {
    add_pdn_stripe -grid core -layer M5 {*}$strap_m5_end -offset $offset
  }
}
add_pdn_stripe -grid core -layer M8 {*}$strap_m8
add_pdn_stripe -grid core -layer M9 {*}$strap_m9

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# Default via arrays above M6 break the cut spacing rules, so these take a wider cut pitch. A full
# stack under an M8 strap leaves M6 pads as tall as the strap, past the 640 nm that M6 may be wide
# across its direction, so the stack keeps eight rows of cuts (614 nm of M6). Seven rows would leave
# a 512 nm pad edge, an even multiple of the minimum width, which the deck refuses as well.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch {0.08 0.08} -max_rows 8
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SRAM GRID
define_pdn_grid -name sram -voltage_domains CORE -macro -cells [list $buffer_master $twiddle_master] \
  -halo [concat $macro_halo $macro_halo]
add_pdn_connect -grid sram -layers {M4 M5}

pdngen
