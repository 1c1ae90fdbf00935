2026-12-23-handoff-arc: the cause of release 2.0's abstract hold error on reg_addr[5] to [7]
=============================================================================================

Release 2.0's Liberty abstracts read hold on ``reg_addr[5]`` to ``reg_addr[7]`` up to 5.72 ps below flat timing
at SS and 2.45 ps below at FF (pending row ``handoff-square-timing``). This run looked for the cause on the
hand-off views of the release run's build (the layout of fedea66), with the hand-off check's own flat constraints,
in sessions of one corner each.

Ruled out
---------

Clock reconvergence credit plays no part. The check drops every reference pin on both sides, so the launch clock
is ideal at the port and shares no pin with the capture clock of ``u_regs.k0[9]``. The flat path's report shows it::

    0.000    0.000 ^ input external delay
   33.806  336.747 v _122337_/Y (AO32x1_ASAP7_75t_R)
  120.697  ... ^ u_regs.k0[9]$_SDFFE_PP0P_/CLK  (reg_clk, clkbuf_0, clkbuf_1_1_0, clkbuf_3_3__f, clkbuf_leaf_8)
    0.000  128.697   clock reconvergence pessimism
                     202.374 slack (MET)

With reconvergence removal turned off every port's slack is unchanged at both corners. The error also stays with
no derates (6.01 ps), with ideal clocks (6.77 ps), and with the other arcs of the decoder cells turned off.

Cause
-----

Each cell arc of the earliest path from ``reg_addr[5]`` into ``u_regs.k0[9]`` was held in turn at its flat delay
(``set_assigned_delay``), from the endpoint back, with the model written again after each. The error closes at
exactly one arc, the falling A2 to Y arc of the AO32x1 cell ``_122337_`` that feeds ``u_regs.k0[9]``. The
abstract writer times it with an early delay of about 29.2 ps at SS and 14.3 ps at FF, where flat timing takes
35.43 and 16.92 ps. The cell's four A2 to Y timing groups give 35.43 to 42.92 ps at SS, and none gives 29 ps at any
slew or load of the session, so the value comes from inside the writer. Its load (0.485 fF effective) lies under
the tables' smallest index (0.72 fF), so the delay is extrapolated, which may be where the writer departs from
the timer. ``reg_addr[5]`` to ``[7]`` reach A2 through the shared decoder gate ``_110300_``; ``reg_wdata[9]`` enters
the same cell at A3 and agrees to 0.26 ps.

``make handoff-arc-probe-square`` repeats the finding on the committed hand-off views
(``scripts/abstract_arc_probe.tcl``)::

    probe: SS reg_addr[5] rising, hold constraint without derates: flat -233.85 ps, abstract -227.84 ps
    probe: _122337_/A2 to _122337_/Y held at its flat early delay 35.434 ps: flat -233.85 ps, abstract -233.59 ps
    probe: FF reg_addr[5] rising, hold constraint without derates: flat -82.80 ps, abstract -80.22 ps
    probe: _122337_/A2 to _122337_/Y held at its flat early delay 16.922 ps: flat -82.80 ps, abstract -82.79 ps

Outcome
-------

The error lies in the layout tool's abstract writer and is on the safe side for a parent: the abstract
understates hold slack. Holding the arc at a fixed delay before writing would correct this one instance and lose
the arc's slew and load dependence, so the views are written as before and the pending row names the cause. The
hand-off check keeps its limits.

Two weaknesses of the check were found on the way. The port table keeps the worse edge of each port, so
``reg_addr[4]``'s falling edge carries the same 5.72 ps error (flat 214.74 ps, abstract 209.02 ps) unseen, because
its rising edge is worse and agrees. A writer given flat timing's own delays (an SDF) agreed on every hold figure
to 0.01 ps but lost the slew dependence of its output arcs, and missed output setup by up to 35.6 ps, so that is
no remedy either.

Not done
--------

The scratch sessions that stepped through each arc were not kept; the committed probe repeats the decisive step.
The grade's views are judged on their own when they are written.
