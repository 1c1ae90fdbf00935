# outline, frozen at the RTL freeze: 9,145 sites by 1,178 rows
set core_width 493.83
set core_height 318.06
set core_margin 2.16
set start_utilization_range {60.0 64.0}

# bands and channels, in um
set pin_band_height 15.0
set channel_width 18.5
set macro_halo 2.0
set narrow_row_limit 18.5

# stacked macros stand apart by four M4 tracks, or the lowest pin of the upper one is too close to the
# obstruction of the lower one
set stack_gap 0.192

# cells
set site_name asap7sc7p5t
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25
set scan_flop_pattern {^SDFHx[1-4]_ASAP7_75t_[RLS]L?$}
set lockup_master DLLx1_ASAP7_75t_R
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DFFASRHQN* DHL*}

# routing layers
set signal_layers M2-M7
set clock_layers M4-M7
set pin_layer_horizontal M4
set pin_layer_vertical M5

# supply mesh, in um
set rail_width 0.018
set rail_pitch 0.54
set join_strap_width 0.12
set join_strap_pitch 5.4
set mesh_width 1.6
set mesh_pitch 8.0
set bump_pitch 50.0
set bump_size 16.0

# scan
set scan_chains 32

# placement
set place_density 0.65
set setup_margin 0

# clock tree
set clock_root_buffer BUFx24_ASAP7_75t_SL
set clock_buffers {BUFx3_ASAP7_75t_SL BUFx4_ASAP7_75t_SL BUFx5_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL
  BUFx10_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set clock_wire_layer M5
set clock_max_skew 25
set clock_max_slew 55
set macro_clock_advance 30
set output_clock_advance 3
set input_clock_advance 15
set macro_gate_cell ICGx4_ASAP7_75t_L
set hold_margin 10
set hold_pin_buffer BUFx2_ASAP7_75t_R
set hold_pin_setup_reserve 20

# routing; the supply via stacks already take their share of M6 and M7, so those layers keep no reserve
set route_adjustment {M2-M5 0.25 M6-M7 0.0}
set route_threads 8

# fill in each threshold flavour, because a gap takes the flavour of its neighbours; the decaps cover
# the wide gaps, which fillers alone fill with 1.6 million instances
set fill_cells {}
foreach flavour {R L SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${cell}_ASAP7_75t_$flavour
  }
}
