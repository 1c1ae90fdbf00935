2026-12-21-trial-c4: first synthesis and placement at C = 4
===========================================================

The first full-size synthesis and placement, with every unit and all 40 macros, at ``LANES = 4``, from
the working tree of the RTL just before the lane, tree and matching units were committed (commit
a47ce65 has the same units). Synthesis at SS with RVT and LVT gave 103,559 cells and 15,549 flops;
after scan swap, global placement, stitching, repair and detailed placement there were 111,565
standard cells (buffers in, taps out), 12.9% of them SLVT, in a core of 493.8 x 325.9 um at 62.0%
starting utilization.

================================ ==========================
Figure                           Value
================================ ==========================
synthesized cells                103,559
placed cells                     111,565
func setup at SS (ideal clocks)  WNS -18.1 ps, TNS -192 ps
func setup at FF                 +122 ps
hold, before any hold repair     -9.1 ps (FF)
global-route estimate            78 tracks over on 73 edges
================================ ==========================

The worst setup paths ran from the lanes' current delay registers through the delay select
(``g_lane[*].u_lane.receive_delay_q``). The delay macros sit in the south band while the phase
generators sit in the north channels, so the 256-bit delay words cross the middle band.

Decision: this count is 29,565 over the target of 82,000 placed cells. A second run at C = 2 was made
to apply the sizing rule (2026-12-21-trial-c2).
