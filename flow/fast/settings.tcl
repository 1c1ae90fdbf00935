# settings of release 3.0, the 1.6 GHz grade, read after release 2.0's; what is not named here is release 2.0's
# (the outline, bands, channels, margins and buffers of the square slot)
puts "grade: settings of the 1.6 GHz grade"

# the voxel output registers take out_tready with a window of about 11 ps between setup at SS and hold at FF at
# 625 ps: the port's delay is referenced to the mean clock arrival with no reconvergence credit, so the derates
# on both clock paths take most of the period's margin. Clocked earlier, they give setup that they have spare
# for hold at the lowest price, since the clock tree's delay grows less from FF to SS than the data path's.
set output_clock_advance 6

# hold pads leave this setup at SS, and the pad is the SLVT buffer, whose delay costs the least setup for the
# hold that it adds
set hold_pin_setup_reserve 5
set hold_pin_buffer BUFx2_ASAP7_75t_SL

# the grade's late stage: registers that out_tready reaches and that capture under this setup slack at SS are
# clocked later by a slower flavour of their leaf buffer, where every load of the leaf keeps this hold floor
set late_clock_aim 5
set late_clock_hold_floor 2
set late_clock_flavours {L R}
# hold pads on the voxel output paths under this setup slack at SS take a faster flavour where the output keeps the
# hold floor
set late_output_aim 15
# scan inputs under this setup slack at SS in func take faster cells on their paths
set late_scan_aim 30
# out_tready's registers under this hold slack take a slower gate before D where their setup keeps the setup aim
set late_hold_aim 8
set late_setup_aim 5
# the grade's late_wires stage: sizes, fastest start first, that a skid clock buffer may take in its own place and
# flavour where its register keeps under the late hold aim at FF
set skid_clock_sizes {BUFx10 BUFx8 BUFx6f BUFx5 BUFx4f BUFx4 BUFx3 BUFx2}
