2026-12-21-route-c2: clock tree, routing, ECO and final layout
==============================================================

The whole flow at ``LANES = 2`` from synthesis through the final stage, from the scripts of commit
49fb423, which buffer every port, bound the reset pins in shift mode as asynchronous inputs and keep the
register-domain reset as one net in synthesis. Synthesis to the final GDS took about 4 minutes on 4
threads. Figures are the flow's own, at SS and FF with both corners loaded; sign-off's figures for the
same layout are in 2026-12-21-signoff-2.

============= ======== ======== ========= ========= ========= ========= ======
Stage         Cells    SLVT     WNS SS    TNS SS    Hold SS   Hold FF   Util.
============= ======== ======== ========= ========= ========= ========= ======
detail_place  92,769   10.8%    +19.1 ps  0         +20.5 ps  -6.6 ps   62.9%
clock         95,926   35.0%    -8.9 ps   -15.0 ps  +20.7 ps  +0.5 ps   63.5%
route         98,535   34.0%    -5.9 ps   -6.4 ps   +19.2 ps  +1.3 ps   63.6%
eco           99,855   33.5%    -5.9 ps   -5.9 ps   +26.6 ps  +1.3 ps   63.7%
final         99,855   30.0%    -5.9 ps   -5.9 ps   +26.6 ps  +1.3 ps   63.7%
============= ======== ======== ========= ========= ========= ========= ======

Utilization counts macros, cells and taps over the core (fill excluded). Global routing ended with
1 track of overflow on 1 edge, the router with 0 violations, and antenna repair found 0 nets.

The clock tree (``scripts/clock_report.tcl``):

====================================== ======================================
Figure                                 SS / FF
====================================== ======================================
clk insertion, 13,100 registers        364 / 249 ps mean, skew 25.1 / 20.8 ps
reg_clk insertion, 314 registers       159 / 99 ps mean, skew 1.7 / 2.8 ps
macro clock pins ahead of their        25.0 / 17.0 ps mean (19.1 to 30.6 at SS)
neighbouring registers
input port registers against the mean  -13.1 / -6.8 ps
voxel output registers against mean    -2.3 / +0.9 ps
====================================== ======================================

The repair after the tree took SLVT from 10.8% to 35.0%, at the limit; routing and the ECO stage
brought it back to 30.0%. The worst setup path after the ECO stage is 5.9 ps short in the flow's
estimate with both corners loaded.

The project's checks on this final layout (``make checks CHECK_STAGE=final``), all passed:

============================ ========================================================================
Check                        Result
============================ ========================================================================
check-x-reset                0 unknown control outputs in 524 samples
check-scan-shift             32 chains of 419 to 420 flops shifted, 0 macro accesses while shifting
check-macro-slack            worst 76.6 ps into a delay macro, 82.0 ps out of one (at least 30 ps)
check-beam-latency           8 cycles (at most 10)
check-slvt                   30.00% SLVT (at most 35%)
============================ ========================================================================

.. image:: pictures/2026-12-21-route-c2.png
   :width: 600

The global-route congestion map, with the macros drawn as blocked:

.. image:: pictures/2026-12-21-route-c2-congestion.png
   :width: 600

