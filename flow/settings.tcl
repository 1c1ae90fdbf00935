# outline
set core_utilization 0.62
set core_aspect 1.5
set core_margin 2.16
set tap_area_share 0.0035

# bands and channels, in um
set pin_band_height 15.0
set channel_width 18.5
set macro_halo 2.0
set narrow_row_limit 18.5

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
set join_strap_pitch 10.8
set mesh_width 1.6
set mesh_pitch 8.0
set bump_pitch 50.0
set bump_size 16.0

# scan
set scan_chains 32

# placement
set place_density 0.65
set setup_margin 0
