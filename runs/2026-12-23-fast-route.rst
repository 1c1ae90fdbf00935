2026-12-23-fast-route: the 1.6 GHz grade through routing and its post-route stages
=================================================================================

``make fast fast-pictures`` (8 threads) built the grade from its patched sources (run 2026-12-23-fast-retiming)
with release 2.0's stage scripts, the grade's settings (``flow/fast/settings.tcl``) and, from commit 72fa759, the
grade's own post-route stage ``late`` between the flavours and the final stage. Every figure below is the flow's own
timer on the flow's extraction, ``func`` at SS for setup and the worse of SS and FF for hold, unless a line says
otherwise. Sign-off's figures are in run 2026-12-23-fast-signoff.

What failed first
-----------------

With release 2.0's settings alone, the first complete build placed at +8.7 ps and ended at +10.1 ps setup, but hold
at FF missed by up to 7.7 ps (TNS -376 ps) on 74 endpoints, all from ``out_tready``: the 73 output registers
(through the A1 or the B1 side of their select) and ``skid_valid``, which release 2.0's skew stage clocks one buffer
later. The clock stage's hold repair had taken its pads back (they cost the setup reserve), and its pads for the
port's branches found none, since they follow only buffers from the port and the complement's inverter stands first.

Cause
-----

The port's input delay counts from the mean clock arrival at the registers (sign-off's ``at_mean_arrival``), and
the timer gives that reference path no reconvergence credit against the capturing register (0.0 ps in every
report of these paths; the voxel outputs get 16 to 24 ps of it). The 5% derates then fall on both whole clock paths,
about 330 ps at SS and 230 ps at FF, and take about 55 ps of setup plus hold from the 185 ps that the budget leaves.
With 20 ps and 8 ps of uncertainty, the scan flip-flop's setup and hold and the port's three cells and select, each
register kept a window (setup at SS plus hold at FF) of 7 to 12 ps. The 20 ps aim on both sides would need 40 ps.

Probes on that build (``out_tdata[42]``, A1 at hold -6.7 ps, setup +18.2 ps) priced the ways to move the window:

=========================================== ================= ================== ================================
Change                                      Hold at FF        Setup at SS        Note
=========================================== ================= ================== ================================
pad ``BUFx2`` SLVT at A1                    +9.1 ps           -17.5 ps           data pads cost twice their hold
pad ``BUFx2`` RVT at A1                     +13.1 ps          -30.4 ps
select ``AO22x1`` LVT in place of SLVT      +2.1 ps           -6.1 ps
flip-flop ``SDFHx1`` in place of ``SDFHx2`` +1.3 ps           -0.2 ps
=========================================== ================= ================== ================================

A later or earlier clock trades about 1.05 ps of hold for 0.95 ps times the clock path's SS-to-FF ratio (about 1.45)
of setup, a lower price than any data pad, and a slower threshold flavour of a clock buffer slows it more at SS
than at FF, which is lower still.

Builds
------

================================= ============ =========== =========== ======================================
Build (grade's settings)          Clock stage  Final setup Final hold  Note
================================= ============ =========== =========== ======================================
release 2.0's settings            +2.3 / -5.7  +10.1       -7.7 (FF)   74 hold misses from ``out_tready``
output registers 12 ps ahead      -58.5 / +8.4 -21.4       +2.7 (FF)   tree insertion 330 to 382 ps at SS
output registers 8 ps ahead (a)   -62.1 / +9.2 -30.6       +2.1 (FF)
output registers 5 ps ahead (a)   n/r          -46.6       +11.1 (FF)
output registers 4 ps ahead (a)   -21.2 / +5.3 -28.4       +9.1 (FF)
output registers 6 ps ahead (a)   -7.6 / -2.6  -2.1        +1.5 (FF)   windows 7.2 to 9 ps, setup short
6 ps ahead and the late stage     -7.6 / -2.6  +1.5        +1.2 (FF)   kept (commit 72fa759)
================================= ============ =========== =========== ======================================

(a) a separate checkout at 4 threads; the 6 ps build repeated exactly at 8 threads up to the late stage. The clock
stage column gives setup and hold after its repair. The tree builder answers the target latency of the output
registers with a different tree each time, so the effect is not monotonic; 6 ps was kept because its registers
kept windows of 7.2 to 9 ps with setup short by at most 2.4 ps and hold with room, which a post-route stage can
share out. The output registers ended 3.5 to 9.6 ps ahead of the mean at SS and 3.9 to 9.5 ps at FF.

The late stage
--------------

``flow/fast/late.tcl`` runs on the routed design after the flavours, on their extraction, and changes no wire:

1. On each voxel output (port) under 15 ps of setup, every cell after the register on its worst path takes the
   fastest threshold flavour that leaves the output 2 ps of hold at SS and FF and the design's worst setup no
   lower: 70 cells, among them RVT output buffers of 68 ps and the repair's hold pads.
2. Each leaf net of the registers that ``out_tready`` reaches under 5 ps of setup takes the flavour of its driver,
   among SLVT, LVT and RVT, that leaves the most of the smaller of those registers' setup and every load's hold,
   where every load keeps 2 ps of hold, the paths that the leaf's registers launch get no worse than 0 ps, and the
   design's worst setup no lower: 8 leaf buffers to LVT, none to RVT (RVT gave hold of -4.2 to +1.7 ps).

============== =========== ========== ========== ===========================================================
Stage          Setup (SS)  Hold (SS)  Hold (FF)  Note
============== =========== ========== ========== ===========================================================
route          -2.7        +8.9       +8.3       0 router violations
eco            -2.7        +8.9       +8.2
skew           -2.1        +8.0       +3.2       75 skid registers one ``BUFx12f`` later (release 2.0's stage)
flavours       -2.1        +8.0       +3.2       capture flip-flops under 20 ps to SLVT
late           +1.9        +4.2       +3.3       70 output-path cells faster, 8 leaf buffers LVT
final          +1.5        +4.7       +1.2       4,891 cells SLVT to LVT, fill, 0 router violations
============== =========== ========== ========== ===========================================================

The final stage's return of cells to LVT keeps the worst setup and does not look at hold, and took ``skid_valid``'s
flip-flop to LVT, which leaves it the worst hold at FF, +1.2 ps. Both modes read the same; ``shift`` has +3,255.7 ps
of setup and +1.3 ps of hold.

Figures of the final stage
--------------------------

- Cells 105,373 (placed 95,168), SLVT 29.9% (35.7% after the clock stage), core utilization of the standard cells
  and macros as placed 68.08%; 2,064 spare cells in 86 clusters (``build/fast/final/spares.csv``).
- Clock insertion at SS 338.5 to 364.0 ps (mean 351.2), skew 25.5 ps; at FF 223.7 to 245.4 ps, skew 21.7 ps.
- Global routing of the placed design overflows by one track on one edge (``make fast-congestion``).
- Setup endpoints under 20 ps by unit (``make fast-paths FAST_PATH_STAGE=final``)::

    unit                                  worst ps depth    < 0   < 20  worst endpoint, from
    u_voxel_out                                1.5     3      0     77  u_voxel_out.out_tdata[17]$_DFF_P_/D, out_tready
    u_match                                    9.1    20      0     20  u_match.low_low_q[25]$_DFF_P_/D, u_match.operand_a_q[2]$_DFF_P_/QN
    u_fft                                      9.6     4      0     25  u_fft.u_butterfly.sum_odd_real_q[6]$_DFF_P_/SI, scan_in[21]
    u_rx_tree                                 10.2    13      0      2
    u_ref_tree                                10.7    11      0      2
    ports                                     10.7     2      0     22  out_tdata[49], u_voxel_out.out_tdata[49]$_DFF_P_/QN
    u_ifft                                    14.2    19      0      3
    total: 151 endpoints under 20 ps, 0 under 0 ps

The voxel port paths keep +1.5 ps at the input side and +10.7 ps at the output side in the flow's timer, against
the aim of 20 ps and release 2.0's +2.7 ps; the input side misses the aim, and with a window of 7 to 12 ps it cannot
meet it at 625 ps with this output stage.

Pictures: ``pictures/2026-12-23-fast-route.png`` (final layout), ``pictures/2026-12-23-fast-placed.png`` (placed
design) and ``pictures/2026-12-23-fast-congestion.png`` (congestion of the clock stage's placement), all from this
build.

Not done
--------

The settings of the output registers' target latency other than 3, 4, 5, 6, 8 and 12 ps were not built. No cell
of the late stage was checked against the clock tree's slew limit by the flow; sign-off's electrical check reads
it. The hold margin of 1.2 ps at FF is the flow's; sign-off's own figure is the one that counts.

Later: the late stage of ee5a1c2
--------------------------------

After the first run of record (run 2026-12-23-fast-signoff), the late stage gained three steps, all by threshold
flavour: the repair's hold pads on out_tready's paths under the aim take a faster flavour where every hold keeps
2 ps (none changed on this layout), the cells on scan-input paths under 30 ps at SS a faster one (26 cells), and
out_tready's registers under 8 ps of hold a slower gate before D where their setup keeps 5 ps (1 gate,
``skid_valid``'s AND to LVT). The same build then read +1.9 ps setup at SS and +4.6 ps hold at FF after the late
stage, and +1.5 ps and +2.4 ps after the final stage, with 4,916 cells returned to LVT; the worst scan-input path
in ``func`` keeps +31.7 ps in the flow's timer. A first version of the hold step judged setup by a path search
that did not see the swap and left ``out_tvalid`` at -3.3 ps; the step now reads the pin's own slack and the
design's worst.
