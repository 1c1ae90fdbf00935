2026-12-23-release-2.0: release run of releases 2.0, 1.3, 1.2, 1.1 and 1.0
==========================================================================

``make signoff SIGNOFF_OPTIONS=--release`` on one clean checkout of f3ed338 with an empty build folder, in a
folder beside the lock's source so that the lock check applies, built the five layouts from the sources (releases
1.0 to 1.3 by ``make final``, ``eco1``, ``eco2`` and ``eco3``, release 2.0 by ``make square``, all at 8 threads),
signed off the five designs with the release bars one after another on 7 cores each (one lane, since the machine
has 47 GB of memory), and then ran the own checks of each. Commit f3ed338 holds the figures of release 2.0's run of
record (run 2026-12-23-square-signoff) and differs from that run's commit, fedea66, only in documents, run
records, runs/signoff.csv, the pending list's own row and CI's order of steps. The run started at 04:53
and ended at 08:54 UTC (4 hours 1 minute): the layouts of releases 1.0 to 1.3 took 8 minutes, release 2.0's 5, the
five sign-offs 39 to 44 minutes each (release 1.2 from 05:01, 1.0 from 05:43, 2.0 from 06:30, 1.3 from 07:13 and
1.1 from 07:57), and the own checks of all five 18 minutes.

::

    signoff: 1 lane(s), 47 GB of memory, 7 cores a run
    iwate_bf_eco2: SIGNOFF PASS iwate_bf_eco2: 31 passed; not applicable: antenna, levels, faults
    iwate_bf: SIGNOFF PASS iwate_bf: 30 passed; not applicable: frozen, antenna, levels, faults
    iwate_bf_square: SIGNOFF PASS iwate_bf_square: 30 passed; not applicable: frozen, antenna, levels, faults
    iwate_bf_eco3: SIGNOFF PASS iwate_bf_eco3: 31 passed; not applicable: antenna, levels, faults
    iwate_bf_eco1: SIGNOFF PASS iwate_bf_eco1: 31 passed; not applicable: antenna, levels, faults
    iwate_bf_eco2 own checks: checks: 7 passed, 0 failed
    iwate_bf own checks: checks: 6 passed, 0 failed
    iwate_bf_square own checks: checks: 8 passed, 0 failed
    iwate_bf_eco3 own checks: checks: 11 passed, 0 failed
    iwate_bf_eco1 own checks: checks: 6 passed, 0 failed

Every design passed the lock check (3 of 3 items) and the record check (22 of 22 items) against its rows of
runs/signoff.csv; release 1.3's run (2026-12-22-release-1.3) had the lock check not applicable, since its checkout
did not stand beside the lock's source. The pending list held one row, ``handoff-square-timing``, whose key is the
project's own and names no check of sign-off; no design's verdict was open. The frozen and goal checks of the
releases made on a base layout, and the derivative's outline goals::

    iwate_bf_eco1  PASS  frozen   7 of 7 items passed (ports, pins, pin order, outline, placement, clock tree:
                                  0 changes; 0 frozen exceptions that match no change)
                   PASS  goals    cells added 1127 (at most 1350), moved 0 (at most 0), nets rerouted 2010
                                  (at most 3000)
    iwate_bf_eco2  PASS  frozen   9 of 9 items passed (ports, pins, pin order, outline, placement, clock tree,
                                  logic, netlist: 0 changes; 0 frozen exceptions that match no change)
                   PASS  goals    cells added 2280 (at most 2280), moved 0 (at most 0), nets rerouted 190
                                  (at most 190)
    iwate_bf_eco3  PASS  frozen   10 of 10 items passed (the same and base layers: 0 changes)
                   PASS  goals    cells added, removed, moved, resized 0 each (at most 0); nets rerouted 19 (at
                                  most 19); setup 0.003946 ns (at least 0.0017); hold 0.007888 ns (at least
                                  0.0068)
    iwate_bf_square PASS goals    die 381.942 x 389.88 um, 148,912 um2 (at most 390, 390 and 152,100)

(lines shortened from sign-off's items)

================================ ============= ============= ============= ============= ==================
Figure                           ``iwate_bf``  ``_eco1``     ``_eco2``     ``_eco3``     ``iwate_bf_square``
================================ ============= ============= ============= ============= ==================
setup at SS                      +0.872 ps     +2.729 ps     +2.726 ps     +3.946 ps     +2.658 ps
hold at FF                       +7.666 ps     +7.750 ps     +7.811 ps     +7.888 ps     +6.410 ps
static IR drop, worse rail       2.15%         2.16%         2.16%         2.16%         1.41%
power at TT                      120.09 mW     120.69 mW     120.69 mW     120.70 mW     121.42 mW
synthesized cells                85,613        86,825        86,825        87,658        87,658
placed cells                     99,667        100,619       102,899       102,899       104,124
wire length                      1,030,455 um  1,062,629 um  1,063,965 um  1,064,408 um  815,375 um
================================ ============= ============= ============= ============= ==================

The slack, power, cell and wire figures equal the designs' rows of runs/signoff.csv at their recorded precision,
which come from the runs of record (2026-12-21-signoff-3, 2026-12-21-eco1-signoff, 2026-12-22-eco2-signoff,
2026-12-22-eco3-signoff and 2026-12-23-square-signoff); each release's figures equal those of release 1.3's
release run, and release 2.0's those of its run of record.

Own checks
----------

Each design's own checks ran with its macro paths timed on this run's SS parasitics (lines shortened):

=================== ================================================================================================
Design              Own checks
=================== ================================================================================================
``iwate_bf``        6 of 6: four-state reset 0 unknown in 524 samples; scan shift of 32 chains of 421 and 422
                    flops; macro paths 64.0 ps ``func``, 64.0 ps ``bist``; beam latency 8 cycles; SLVT 11.78%
``iwate_bf_eco1``   6 of 6: the same checks; 32 chains of 426 and 427; macro paths 64.2 / 51.3 ps; SLVT 12.39%
``iwate_bf_eco2``   7 of 7: the same and spare reach; 2,090 spares off the chains, every input tied; macro paths
                    64.2 / 51.3 ps; SLVT 12.12%; 95 clusters, worst reach 34.32 um
``iwate_bf_eco3``   11 of 11: the same, the floorplan check (8 used and 2,082 free spares as listed), the
                    fingerprint of release 1.2 (338,828 cells, 109,831 nets, 2,280 spares and 41 GDS layers of
                    this checkout's release 1.2 layout match eco/release-1.2.fingerprint.toml), the mask
                    comparison (18 base layers equal by shapes; mask set V1 to M7, twelve layers) and the
                    per-endpoint slack comparison (6 reports, 189,419 endpoints, 60,463 under 50 ps, largest loss
                    +0.883 ps)
``iwate_bf_square`` 8 of 8: four-state reset; scan shift of 32 chains of 426 and 427 with 1,892 spares off the
                    chains, every input tied; macro paths 97.4 ps ``func``, 94.0 ps ``bist``; beam latency 8
                    cycles; SLVT 12.54%; 86 clusters, worst reach 34.37 um; the slot's floorplan check, 0 failures
=================== ================================================================================================

Every figure of the own checks equals that of release 1.3's release run (releases 1.0 to 1.3) or of release 2.0's
run of record.

Release 1.2's fingerprint matched twice: once when ``make eco3`` built release 1.3 on this checkout's release 1.2
layout (115 s), and once in release 1.3's own checks (121 s).

Not run
-------

Nothing was skipped beyond what sign-off reports as not applicable: the kit has no antenna rules, no macro is a
hardened block (levels), no fault is listed, and releases 1.0 and 2.0 have no frozen table. The DRC deck ran on
sampled windows and left out the markers of the rules that stock blocks also break, as in every run of record.
``make signoff`` runs no hand-off, equivalence outside sign-off, self-test or CI step; those that ran on this build
after it are below. Every figure on a macro path, the macros' power and the IR drop rest on the fakerams'
typical-only views and stated power, and are estimates.

Run on the same build after the release run
-------------------------------------------

These targets are not part of ``make signoff``. They ran in the release checkout, on its build, once the release
run had ended (08:54 to 09:06):

========================================= ===================================================================
Target                                    Result
========================================= ===================================================================
``make equiv-square``                     EQUIVALENT: release 2.0's post-route netlist against release 1.3's
                                          patched RTL, with scan_en and test_mode held at 0
``make check-release-inputs``             146 files, 0 differ
``make handoff-square``                   every view of release 2.0 written to ``build/handoff-square/``
``make handoff-check-square``             6 passed, 1 failed: the timing check, on ``reg_addr[5]`` to ``[7]``
                                          hold (SS: flat 202.37, 223.14 and 213.47 ps against abstract
                                          196.65, 217.41 and 207.75 ps; FF: 62.26, 79.11 and 76.93 ps against
                                          59.81, 77.09 and 74.48 ps), over the check's 3 ps at SS and 2 ps at
                                          FF; the same figures as on the layout of fedea66
``make handoff-check-selftest-square``    6 passed, 1 failed: the timing damage (an FF hold table of
                                          ``in_tdata[5]`` shifted by 10 ps) gave FAIL for the reason above, not
                                          for its own
========================================= ===================================================================

The hand-off miss stands in signoff/pending (row ``handoff-square-timing``). What was looked at on this layout,
without finding the cause: the abstract's session (the database with the SS parasitics and the functional
constraints without driving cells) times the path from ``reg_addr[5]`` with the same cell and wire delays and the
same clock arrival at the capturing flip-flop (``u_regs.k0[9]``, 120.70 ps) as flat timing does; flat timing
without the design's false paths and maximum delays gives the same 202.37 ps, so the exceptions that the abstract
writer leaves out are not the cause; and the input delays of all 16 address bits name the same reference pin.
The three bits' worst hold paths all run through the AND3 gate ``_110300_`` of the address decoder into
``u_regs.k0[9]``, and no other bit's does. With ``reg_addr[6]`` held at 1 by case analysis, which blocks that gate,
an abstract written the same way and flat timing agree on ``reg_addr[4]``, ``[5]`` and ``[7]`` to 0.01 ps (hold
269.65, 293.38 and 276.01 ps flat), so the difference lies on that one decoder path; what the abstract writer
does differently there was not found. The abstract's hold constraint for a rising ``reg_addr[5]`` at zero slews,
-204.65 ps, is 5.72 ps above the one that flat timing implies (-210.37 ps), on the safe side for a parent. These
probes were scratch sessions outside the project's scripts, and are not committed.

CI was not run beside this release run, for memory. After it, ``.ci/run`` in a fresh clone of 94e3fb4 (this
record's first commit) with an empty HOME passed 31 of 31 steps in 27 minutes (08:58 to 09:25 UTC).

Pictures: this build's ``build/square/final/iwate_bf.png`` and ``build/eco3/final/iwate_bf.png`` are byte for byte
``runs/pictures/2026-12-23-square-signoff.png`` and ``runs/pictures/2026-12-22-release-1.3.png``, and release 2.0's
DEF equals that of its run of record, so no picture was committed again.
