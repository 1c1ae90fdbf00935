2026-12-23-fast-late-wires: the grade's second post-route stage, for the two misses of the run of record
======================================================================================================

The run of record on ee5a1c2 (run 2026-12-23-fast-signoff) failed ``crossings`` (chain 0's ``reg_clk`` segment
ends on ``u_reg_rst_sync.stage1``) and ``slack`` (hold at FF of -2.308 ps into ``u_voxel_out.skid_valid``). This
run finds the cause of the second from sign-off's own paths, and builds the stage ``late_wires`` that mends both on
the routed design, without a new placement, repair or clock tree. Builds are ``make fast`` at 8 threads.

Sign-off's reading against the flow's
-------------------------------------

``signoff run signoff/iwate_bf_fast.toml -j 4 --only slack`` on a fresh build of ee5a1c2 (the same layout as the
run of record: flow figures equal to the last digit) took 642 s and gave the run of record's figures again: setup
+1.897 ps, hold -2.308 ps (``func``, ``bist`` at FF), -2.146 ps (``shift``). Its per-endpoint slacks
(``timing/MODE/CORNER/sta.tsv``) beside the flow's timer on the final stage, for the 77 registers that
``out_tready`` reaches (a probe script, not kept):

========================================== ========================= =========================
Figure                                     Setup at SS, sign-off     Hold at FF, sign-off
                                           minus flow                minus flow
========================================== ========================= =========================
76 registers other than ``skid_valid``     0.0 to +1.1 ps            -0.7 to +1.1 ps
``skid_valid``                             +3.3 ps (+6.2 against     -4.7 ps (-2.3 against
                                           +2.9)                     +2.4)
========================================== ========================= =========================

Cause, from the two reports of ``skid_valid``'s hold path: the launch side (port reference at the mean clock
arrival, 224.0 and 224.3 ps) and the data path (269.5 and 269.7 ps) agree; the capture clock reaches the register
at 254.3 ps in the flow and 259.2 ps in sign-off. The difference grows along the branch that only this register
uses (``clkbuf_11_41_0_clk`` +0.8 ps, ``clkbuf_12_2__f_clk`` +1.8 ps, ``clkbuf_leaf_133_clk`` +1.1 ps, sign-off's
net capacitance up to 2.7 fF larger), behind which the skew stage's ``skid_clock67043`` (``BUFx12f``) drives the one
register. Besides, the final stage had returned ``skid_valid`` from ``SDFHx2`` SLVT to LVT, whose hold time is
4.8 ps against 3.0 ps and setup time 27.3 ps against 23.1 ps: the return to LVT chooses by the slack at a cell's
output, and this flip-flop's output has over 150 ps.

Prices on the late stage's database
-----------------------------------

With ``skid_valid`` at SLVT, as the late stage leaves it, the flow read setup +7.0 ps and hold +4.3 ps at FF. A
probe priced the moves left (flow's timer, the late stage's extraction, so before the wires are drawn again):

=========================================== ========== ========== =============================================
Change                                      Setup (ps) Hold (ps)  Note
=========================================== ========== ========== =============================================
gate before D ``AND2x2`` LVT to RVT         -0.9       +6.8       costs 7.9 ps of setup for 2.5 ps of hold
``skid_clock67043`` ``BUFx12f`` to ``BUFx6f`` +4.8     +6.5
``skid_clock67043`` to ``BUFx4f``           +5.3       +6.3
``skid_clock67043`` to ``BUFx3``            +5.0       +6.7       chosen: 2.0 ps of setup for 2.4 ps of hold
``skid_clock67043`` to ``BUFx2``            +6.0       +6.2
``skid_clock67043`` to ``BUFx10``, ``BUFx8``, ``BUFx5``, ``BUFx4`` +9.1 to +11.8 +1.9 to +3.7 a later clock
=========================================== ========== ========== =============================================

The stage
---------

``late_wires`` (commit 73f6f86, ``flow/fast/late_wires.tcl``) loads the late stage and:

- swaps ``u_reg_rst_sync.stage1`` with the flip-flop before it in chain 0 (``stage2``): three scan connections
  (the feeds of ``stage1``'s and ``stage2``'s scan inputs and of the lockup latch's D) take each other's source net;
- resizes each skid clock buffer whose register keeps under 8 ps of hold at FF, among the sizes of its flavour that
  fit its place, to the one that leaves the most of the smaller of setup over 5 ps and hold over 8 ps;
- routes again the wires of the five nets whose pins changed (incremental global route, detailed route), traces
  the chains from the layout into ``build/fast/late_wires/chains.txt`` and extracts.

The late stage now also marks the 77 registers that ``out_tready`` reaches do-not-touch, so that the final stage's
return to LVT leaves their flavour as the late stage judged it.

Log lines of the build (commit 73f6f86)::

    late: 77 registers that out_tready reaches keep their flavour
    late_wires: chain 0, u_reg_rst_sync.stage1$_DFF_P_ before u_reg_rst_sync.stage2$_DFF_P_, which now hands over to scan_lockup_0
    late_wires: 1 segment ends moved off a synchronizer's first stage
    late_wires: skid_clock67043 in BUFx3_ASAP7_75t_SL from BUFx12f_ASAP7_75t_SL
    late_wires: 0 router violations
    late_wires: 32 chains of 426 to 427 flops

======================= ============= ============== ============== ============== ==========
Stage                   Cells         Setup SS (ps)  Hold SS (ps)   Hold FF (ps)   SLVT
======================= ============= ============== ============== ============== ==========
late                    105,373       +1.9           +4.2           +4.6           34.6%
late_wires              105,373       +1.5           +4.8           +5.3           34.6%
final                   105,373       +1.5           +4.7           +5.2           29.9%
======================= ============= ============== ============== ============== ==========

The final stage found 0 router violations with the fill. The chain report differs from the stitch stage's in the
order of those two flip-flops alone (and in giving each chain's inversions).

Checks on this build
--------------------

- ``signoff run signoff/iwate_bf_fast.toml -j 4 --only slack,crossings`` (its own out folder), 617 s for slack:

  ::

      PASS  crossings    11 of 11 items passed, 87 s
      PASS  slack        54 of 54 items passed, 617 s
      figures: period_ns=0.625 setup_slack_ns=0.001897 hold_slack_ns=0.002012

- ``make checks-fast CHECKS=check-scan-shift``: the scan shift check over the new chain report, the spare reach and
  the floorplan check passed (``check-scan-shift: PASS 32 chains of 426 to 427 flops (13657 in all) over 918
  cycles``).

The whole sign-off of this commit is the third run of record in run 2026-12-23-fast-signoff.

Weaknesses
----------

- The skid clock buffer's size is chosen on the late stage's extraction, before its two nets are drawn again; the
  stage reports the figures after extraction but does not choose again.
- The hold margin that sign-off leaves on ``skid_valid`` (+2.0 ps) rests on a difference between the two
  extractions on one clock branch that was measured, not removed.
