# outline of the square slot: 6,993 sites by 1,428 rows, the die 381.94 x 389.88 um
set core_width 377.622
set core_height 385.56
set core_margin 2.16
set side_clearance 2.0

# starting utilization of the specification, in percent, and the band that the floorplan check allows either side
set start_utilization 67.0
set start_utilization_band 2.0

# bands, in um: the pin band holds its rows and the south row's halo
set pin_band_height 10.26
set channel_width 18.5
set macro_halo 2.0
set stack_gap 0.192

# repair aims past zero, because the voxel port paths carry an aim of 20 ps and the flow's timer reads a few ps
# apart from sign-off's
set setup_margin 10

# flip-flops that capture under this setup slack, in ps, go to SLVT after the timing ECO (the voxel port paths' aim),
# where hold through them keeps this floor: sign-off's hold at FF read within 1 ps of the flow's on this layout
set flavour_aim 20
set flavour_hold_floor 5

# the registers that take only inputs are clocked 10 ps ahead of the mean, not 15: the voxel skid registers, which
# out_tready enables, need the setup, and their hold from the port keeps its margin
set input_clock_advance 10

# the buffer that clocks the voxel skid registers later than the tree, after routing, and the hold floor of the
# endpoints that the later clock takes hold from
set skid_clock_buffer BUFx12f_ASAP7_75t_SL
set skew_hold_floor 5

# the buffer of an input port whose buffer the repairs took out
set port_buffer BUFx2_ASAP7_75t_R
