# laypnr's repair on the derivative: its core has more than twice the cells' area free, where the default price
# of area stops repair short of the voxel port paths (RSZ-9933), and ends within reach are closed too (RSZ-9945)
set_opt_config -area_per_period 10 -close_reachable 1
