# outline of the square slot: 6,993 sites by 1,428 rows, the die 381.94 x 389.88 um
set core_width 377.622
set core_height 385.56
set core_margin 2.16
set side_clearance 2.0

# bands, in um: the pin band holds its rows and the south row's halo
set pin_band_height 10.26
set channel_width 18.5
set macro_halo 2.0
set stack_gap 0.192
