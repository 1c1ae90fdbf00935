2026-12-23-square-floorplan: the square slot's floorplan and first placement
=============================================================================

The first build of ``iwate_bf_square`` (commit 6a54dcd, ``make square`` on 8 threads, about 3 minutes from
synthesis to the GDS) laid release 1.3's sources out in the slot as the specification (Square slot of release 2.0)
derives it: lane 0's strips in the north row, lane 1's mirrored in the south row, every pair of stacks around an
18.5 um channel, and the middle band between the rows. Synthesis gave 87,658 cells, 12,038 um2, and ``make
square-units`` the table of cells by unit in the specification.

The floorplan stage reported::

    floorplan: macro row 373.58 um, core 377.62 x 385.56 um
    figures: cells 87658 slvt_pct 0.0 cell_area_um2 12037.8 macro_area_um2 85042.8 tap_area_um2 497.5 core_area_um2 145595.9 utilization_pct 67.02
    floorplan: middle band 180.60 to 218.93 um (38.33 um)

What failed first
-----------------

The detailed placement of the first try stopped on five fixed end caps under a placement blockage
(``DPL-0033``, first ``PHY_EDGE_ROW_797_3_Right_0``). The blockages over the seams of back-to-back macros
reached 2 um above and below the macros, into rows that the shorter of two neighbours leaves free at its end, where
the tap step had put end caps. The blockage now covers each seam only as high as both macros stand, with the
halo to either side, and the floorplan finds the seams from the placed macros rather than from the order of
placement (23 seams).

Placement
---------

=================================== ================================
Figure, placed design               First build (6a54dcd)
=================================== ================================
placed cells, with the port buffers 95,355
cell area                           13,638 um2
utilization                         68.12%
setup at SS, estimated wires        +14.4 ps
hold at FF before the tree          -4.7 ps
global-route overflow               3 tracks on 3 edges, then 1 on 1
global-route wire length            972,458 um
=================================== ================================

The congestion map of the clock stage's placement (picture ``2026-12-23-square-congestion.png``, from the build of
the run of record) shows the hot spots at the west end of the middle band, where the forward FFT's logic leaves
its channel, in the inverse-FFT channel and the rows above the inverse-FFT stacks, and at the foot of the north
FFT channel. Every macro's pin edge faces a channel with rows inside the core, which the floorplan check holds
(``make check-floorplan-square``), so no collar stands across a stack from its macro. The wires that cross the
stacks were not measured apart from the rest; the routed wire length of the run of record is 815,374 um, against
release 1.3's 1,064,408 um (run 2026-12-23-square-signoff).

The first build routed with no router violation and missed setup at SS by 10.6 ps in the flow, on the paths
from ``out_tready`` into the voxel output stage. Run 2026-12-23-square-route records how that was closed.

Not done
--------

Which unit's cells land in which band was not measured: the table of the specification places the units by the
plan, and the unnamed gates of the flat netlist carry no unit after placement.
