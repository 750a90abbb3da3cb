# RUN
set design privet_ulc
set build $::env(BUILD)
set threads $::env(THREADS)
set reports $build/reports

# PLATFORM
set platform_dir $::env(PLATFORM_DIR)
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
  $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef]
set macro_lefs [list \
  $platform_dir/lef/fakeram7_2048x39.lef \
  $platform_dir/lef/fakeram7_256x32.lef]
set slow_libs $::env(SLOW_LIBS)
set fast_libs $::env(FAST_LIBS)
set site asap7sc7p5t
set tap_cell TAPCELL_ASAP7_75t_L
set dont_use {DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* *x1p*_ASAP7* *xp*_ASAP7*}

# MODES AND CORNERS
set modes {mode_b mode_a}
set main_mode mode_b
set hold_modes {mode_b mode_a scan_shift}

# FLOORPLAN
set core_utilization 0.63
set core_aspect 1.5
# The outline that 63% gave the frozen RTL (die 90,141.7 um2). The repairs of release 1.2 added
# 557 um2 of cells, which this outline takes at 63.6% where 63% would pass the die goal.
set core_outline {243.32 365.04}
set core_space 1.08
set buffer_master fakeram7_2048x39
set twiddle_master fakeram7_256x32
set pin_channel 11.34                ;# between the pin edges of a ping-pong pair
set pair_gap 1.08                    ;# between pairs that stand back to back
set twiddle_gap 21.6
set macro_halo {1.08 1.08}           ;# rows kept clear of every macro, x and y
set channel_open 24.3                ;# free rows at the band end of each pin channel
set tap_distance 25

# POWER
set rail_width 0.018
set strap_m5 {-width 0.12 -spacing 0.072 -pitch 10.8 -offset 0.3}
# End straps: one more M5 pair (VSS at the offset, VDD 0.192 um east of it, offsets like those of
# the regular straps) where a row segment would otherwise end more than 2.5 um from a strap of
# each rail, and two pairs over each twiddle SRAM, which the regular straps cross once or not at
# all. An M2 rail between 0.018 um and 1.268 ohm a square fed from one end only dropped 13 of the
# 21 mV at R33's worst point (runs/grid.rst). The placer is run on the grid without them
# (flow/place.tcl).
#   row segment ends: 15.58 (before the west twiddles), 26.98 (after them), 41.13 (before buffer
#   column 0), 70.28, 123.88, 177.28 (east halves of the three pin channels), 228.18 (after the
#   east twiddle), 242.83 (east core edge); over the twiddles: 18.98, 24.18, 219.28, 224.58
set strap_m5_ends {15.58 26.98 41.13 70.28 123.88 177.28 228.18 242.83 18.98 24.18 219.28 224.58}
set strap_m5_end {-width 0.12 -spacing 0.072 -pitch 300}
# M8 and M9 carry no signals, so half of each is mesh. At a 20 um pitch the mesh alone dropped
# about 12 mV next to a bump.
set strap_m8 {-width 1.6 -spacing 1.6 -pitch 6.4 -offset 5.0}
set strap_m9 {-width 1.6 -spacing 1.6 -pitch 6.4 -offset 5.0}

# ROUTING LAYERS
set signal_layers M2-M7
set clock_layers M5-M7
set pin_layer_horizontal M4
set pin_layer_vertical M5

# SCAN
set scan_chains 8
set scan_pairs {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
# The divider is a clock source at the root of the tree, and the mode A enable flop runs on its
# output, so neither can shift with the chains.
set scan_unchained {u_clock_ctrl.half_q* u_clock_ctrl.u_core_mux.enable_a*}

# PLACEMENT
set place_density 0.70

# CLOCK TREE
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
set clock_max_skew 60
set divider_master SDFHx4_ASAP7_75t_L
set mode_match 5                     ;# between the gates of the clock mux
set mode_match_buffer BUFx2_ASAP7_75t_L
set mode_b_delay_masters {BUFx2_ASAP7_75t_L HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
set trunk_lead 22                    ;# pll_clk registers ahead of the core register mean
set shift_cpri_lead 12                ;# latest cpri_clk sink ahead of the latest core_clk sink in shift
set trunk_step 25                    ;# about one buffer of the chain
set trunk_head_masters {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set sram_clock_buffer BUFx12f_ASAP7_75t_L
set sram_clock_masters {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set sram_buffer_delay 25            ;# estimated, with its wire to the pin
set sram_tolerance 5
set hold_margin 5
set hold_delay_cell HB4xp67_ASAP7_75t_L
set port_buffer BUFx4_ASAP7_75t_R

# ECO
# Sign-off allows 150 ps of transition. Extraction there read a clock pin 0.3 ps below the flow.
set clock_slew_limit 145
set mode_match_routed 2              ;# core_clk between the modes, on extracted wires
# Sign-off's timer read R26 1.2 ps worse in setup and 3.9 ps worse in hold at FF than the ECO's
# extraction did, so the ECO repairs to these margins rather than to zero.
set eco_setup_margin 8
set eco_hold_margin 6
# The clock report's limits less 3 ps, on the pll_clk registers at SS.
set pll_register_max 377              ;# fabric-port registers at most 380 ps
set pll_core_skew_max 57              ;# pll_clk with core_clk sinks at most 60 ps
# Leaves of core_clk later than this take a stronger buffer, a few a round (flow/eco.tcl).
set core_leaf_max 428
set core_leaf_count 1
set core_parent_slew 55               ;# SS slew into a late leaf above which its driver is sped instead
set mode_a_buffer_masters {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L}

# ROUTING
set routing_adjustments {M2 0.5 M3 0.3 M4 0.2 M5 0.2 M6 0.15 M7 0.15}

# FINISH
# Each flavour's own fillers, since a gap between two cells takes the implant of its neighbours.
set fill_cells [concat {*}[lmap flavour {L SL R} {
  list FILLERxp5_ASAP7_75t_$flavour FILLER_ASAP7_75t_$flavour DECAPx1_ASAP7_75t_$flavour \
    DECAPx2_ASAP7_75t_$flavour DECAPx4_ASAP7_75t_$flavour DECAPx6_ASAP7_75t_$flavour DECAPx10_ASAP7_75t_$flavour
}]]
