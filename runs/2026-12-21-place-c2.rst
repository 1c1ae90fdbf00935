2026-12-21-place-c2: placement at C = 2
=======================================

The first placement of the committed design at ``LANES = 2``, with the reset synchronizers' extra
output register (the synchronizer's second stage now feeds the handshake outputs, and a third
register gives the domain reset). ``make detail_place reports`` took 1 minute 31 seconds on 4
threads.

============================ ===============================
Figure                       Value
============================ ===============================
synthesized cells            85,390 (13,403 registers)
placed cells                 93,014, 9.0% SLVT
core                         493.8 x 318.1 um, 157,068 um2
utilization                  62.00% at the floorplan, 62.97% placed
scan                         32 chains of 418 to 419 flops
func setup at SS             WNS -1.1 ps, TNS -2.1 ps
func setup at FF             +107.8 ps
hold (before hold repair)    -9.0 ps at SS, -10.7 ps at FF
bist                         as func
shift setup                  +3,703 ps at SS
global-route estimate        369 tracks over on 343 edges
============================ ===============================

The worst setup path is inside the reference rotator of lane 1 (``q_sine_high_q``), a multiply stage,
at -1.1 ps with ideal clocks and placement parasitics. Placed timing is within 5% of the 680 ps period,
so no RTL change was needed for it. Hold is left to the clock-tree stage, which repairs it.

The overflow estimate (369 tracks) comes before the clock tree and with a 25% adjustment on every
layer. It must be judged again after the tree, at global route.

.. image:: pictures/2026-12-21-place-c2.png
   :width: 600

Not run: clock tree, routing, sign-off timing with extracted parasitics.
