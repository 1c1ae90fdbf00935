2026-12-21-grid: supply via stacks and joining strap pitch
==========================================================

The supply grid of 2026-12-21-signoff-2 broke two rules of the kit deck in its M5 to M8 via stacks and
dropped 3.008% on VDD. This run redraws the stacks and halves the pitch of the M5 joining straps. Both rules
are now clean and the drop is 1.49% on VDD. The whole flow ran to the final GDS on 4 threads, and sign-off
checked it with ``--only drc`` and ``--only ir,grid``. A second flow from the unchanged commit, in a scratch
copy with the router on 4 threads, gives the baseline for timing and routing.

Rules
-----

==================== ================================================================================
Rule                 Deck text
==================== ================================================================================
M6.W.2               M6 is at most 640 nm wide across its length (vertically, since M6 is horizontal)
M6.W.3               an M6 edge across the length is never an even multiple of 32 nm up to 640 nm
V7.M7.EN.1           M7 encloses V7 by at least 11 nm on two opposite sides
V5.S.1-2-3           V5 cuts at least 33 nm apart
V6.S.1-2-3           V6 cuts at least 45 nm apart
V7.S.1-2-3           V7 cuts at least 45 nm apart
==================== ================================================================================

Cause and fix of the markers
----------------------------

The M5 strap (0.12 um) crosses the M8 mesh strap (1.6 um), and the grid generator filled the whole crossing
with cuts. The M6 pad of the stack was therefore 1.536 um tall and broke M6.W.2. The V6 array had 20 rows
and the V7 array 21. The extra V7 row stood past the end of the M7 pad, whose only end enclosure comes from
the V6 array, and those cuts broke V7.M7.EN.1.

The stack connection now has ``-max_rows 6``. Every cut layer gets the same six rows at 78 nm pitch, so the
pads are 0.444 um tall and the V7 end cuts keep the 11 nm of M7 that V6 leaves. The stack at one crossing
(VDD, M5 at x = 265.06 um, M8 at y = 175.16 um):

=========== ==================================== ====================================
Layer       Before                               After
=========== ==================================== ====================================
V5          20 cuts, 24 x 32 nm, 78 nm pitch     6 cuts, 24 x 32 nm, 78 nm pitch
M6 pad      46 to 54 nm x 1.536 um               46 to 54 nm x 0.444 um
V6          20 cuts, 32 nm, M6 11 nm each side   6 cuts, 32 nm, M6 11 nm each side
M7 pad      32 nm x 1.536 um                     32 nm x 0.444 um
V7          21 cuts                              6 cuts, M7 11 nm at both ends
=========== ==================================== ====================================

Cut spacing stays at 46 nm on every layer. Before the whole run, the kit deck ran on three 20 to 30 um clips
of the grid at the power stage, cut from the old and the new layout. The old clips gave 44 markers of M6.W.2
and the new ones none. Both had the same clip-edge markers (V8.W.1, V1.W.1, V1.M1.EN.1).

Cause and fix of the drop
-------------------------

In signoff-2 the worst cell (``clkbuf_8_19_0_clk`` at 275.18, 179.01) sits at the right end of a row in the
channel between two echo macros, beside a cluster of clock buffers. Along its row the drop was 10.5 mV under
the nearest VDD strap (x = 267.76) and rose to 21.1 mV over the 7.7 um of rail to the row end. The next
strap lies over the macro halo, where the rails have ended. Under the strap, about 5 mV built up along the
M5 strap between two M8 crossings, and about 5 mV at the crossing and above. So the M1 and M2 rails carried
half of the drop and the M5 strap a quarter. The worst VSS cell (``clkbuf_leaf_10_clk``, 34.67, 59.40) shows
the same pattern at the end of a row beside an FFT macro, 10.6 um from its strap.

The joining straps now stand 5.4 um apart, so that each rail end lies within 5.4 um of a strap of its own
net. Each strap also carries half the current, which halves the M5 segment and the current of each via
stack. The M8 and M9 mesh and the feed points are unchanged, and so is signoff/iwate_bf.sources.toml.

The worst VDD drop by region, in mV before and after, in bands (y up to 101.5, 101.5 to 153.4 and above
153.4 um) and thirds of x:

============== ================= ================= =================
Band           x 0 to 165        x 165 to 330      x 330 to 500
============== ================= ================= =================
lower          11.8 / 10.5       14.4 / 5.2        6.3 / 5.9
middle         9.9 / 5.6         12.1 / 8.0        14.8 / 9.2
upper          14.9 / 4.8        21.1 / 8.2        10.2 / 9.7
============== ================= ================= =================

The new worst VDD cell is ``clkbuf_6_1_0_clk`` (141.91, 54.81) at the left end of a row beside a delay
macro. Its drop falls from 10.4 mV at the row end to 2 mV under the strap 5 um away, so the rails still
carry most of what is left. At signoff-2's power of 124 mW the old grid would read about 2.9% on VDD, so the
gain does not come from the lower power.

Track share
-----------

Four M5 straps now cross every 10.8 um where two did, and each covers about three of the 225 M5 tracks in
that width. Global routing counted 5,230,913 M5 tracks against 5,535,167 in the baseline (5.5% fewer). The
M6 pads now stand in a 0.444 um band under each M8 strap, every 4 um, so 11% of the M6 tracks meet a pad
every 5.4 um. Before, 38% met one every 10.8 um. The M7 pads interrupt the one or two M7 tracks over each M5
strap for 0.444 um in every 8 um, which is 2 to 5% of the tracks. Global routing counted no M6 or M7 loss in
either run.

Results
-------

================================ ============================ ============================
Figure                           Before                       After
================================ ============================ ============================
M6.W.2 markers                   816 (signoff-2)              0
V7.M7.EN.1 markers               182 (signoff-2)              0
Markers beyond stock classes     998                          0
Stock markers                    106,844                      114,776
Static drop VDD                  3.008%, 21.1 mV              1.493%, 10.5 mV
Static drop VSS                  2.51%, 17.6 mV               1.273%, 8.9 mV
Power at the workload            124.2 mW                     119 mW
grid                             pass                         pass
Router violations, route stage   0 (baseline)                 0
Setup at route, SS               -3.2 ps (baseline)           -25.4 ps
Register to register, SS         +2.1 ps (baseline)           +4.0 ps
Hold at route, FF                +3.8 ps (baseline)           +6.7 ps
================================ ============================ ============================

The drc check passed its deck over the 330 sampled windows and failed only on the pending rows of the two
rules. The ir check passed both rails and failed only on the pending row of the VDD drop. Those three rows
are now removed from signoff/pending. The stock classes shift with the grid. V4.M5.AUX.2 (36,265 against
18,794) and V2.M3.AUX.2 (14,722 against 7,339) double with the straps, while V5.M6.AUX.2 (29,162 against
40,583) and V7.M8.AUX.2 (8,869 against 15,767) fall with the shorter stacks.

In both runs the worst setup path is the known one from ``out_tready`` into the voxel output registers. In
this run the hold repair put a BUFx2 (33 ps) on ``out_tready`` ahead of its port buffer, and that buffer
accounts for most of the difference. Between registers the route stage is 1.9 ps better than the baseline.
Total global-route wire length was 1,234,266 um against 1,252,306 um in the baseline.

The grid generator now reports 217 M4 to M5 vias that it cannot place where the new straps cross the edges
of memory power pins (PDN-0110). Every macro still reaches the grid, and grid passes.

Unchecked
---------

The drc run took 53 minutes on 4 cores (largest process 4.7 GB), and ir with grid took 17 minutes (3.2 GB).
Sign-off's timing, routing, LVS and the rest of the whole run did not run on this layout. The baseline
routed with 4 router threads where the flow uses 8. The raw deck reports hold markers that sign-off does not
count. Among them are four ACTIVE.AUX.1 markers, two of them in an ``ICGx8DC_ASAP7_75t_SL`` clock gate that
abuts an LVT flip-flop at (329.6, 103.5). The cell alone is clean, and signoff-2 had no such marker. Two
M6.W.5 markers sit on a 35 nm patch of the router's (net ``_015845_``, at 328.16, 18.38). Neither comes from
the grid, and a later layout could bring such a marker into a counted window.
