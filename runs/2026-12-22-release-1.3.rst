2026-12-22-release-1.3: release run of releases 1.3, 1.2, 1.1 and 1.0
======================================================================

``make signoff SIGNOFF_OPTIONS=--release`` on one clean checkout of 03e8cc5 with an empty build folder built the
four layouts from the sources, signed off the four designs with the release bars one after another on 7 cores each
(one lane, since the machine has 47 GB of memory), and then ran the own checks of each. Commit 03e8cc5 holds the
figures of release 1.3's run of record (run 2026-12-22-eco3-signoff) and differs from that run's commit, 9256100,
only in run records, release 1.3's rows of runs/signoff.csv and the lane scheduling of ``make signoff``. The run
started at 18:14 and ended at 21:26 UTC.

::

    signoff: 1 lane(s), 47 GB of memory, 7 cores a run
    iwate_bf_eco2: SIGNOFF PASS iwate_bf_eco2: 30 passed; not applicable: lock, antenna, levels, faults
    iwate_bf: SIGNOFF PASS iwate_bf: 29 passed; not applicable: lock, frozen, antenna, levels, faults
    iwate_bf_eco3: SIGNOFF PASS iwate_bf_eco3: 30 passed; not applicable: lock, antenna, levels, faults
    iwate_bf_eco1: SIGNOFF PASS iwate_bf_eco1: 30 passed; not applicable: lock, antenna, levels, faults
    iwate_bf_eco2 own checks: checks: 7 passed, 0 failed
    iwate_bf own checks: checks: 6 passed, 0 failed
    iwate_bf_eco3 own checks: checks: 11 passed, 0 failed
    iwate_bf_eco1 own checks: checks: 6 passed, 0 failed

The record check passed for each design against its rows of runs/signoff.csv. For release 1.3::

    PASS  frozen       10 of 10 items passed (ports, pins, pin order, outline, placement, base layers,
                       clock tree, logic, netlist: 0 changes; 0 frozen exceptions that match no change)
    PASS  goals        cells added 0, removed 0, moved 0, resized 0 (at most 0 each); nets rerouted 19 (at most
                       19); setup 0.003946 ns (at least 0.0017); hold 0.007888 ns (at least 0.0068)
    PASS  record       22 of 22 items passed
    PASS  ir           VDD 1.68 %, VSS 2.1623 % (at most 3)

The lock check was not applicable in this run, because sign-off compares the locked limits with their source and
the release checkout's folder did not have it beside it. ``signoff run signoff/DESIGN.toml --only lock`` for each
of the four designs, in a checkout of the same commit that has it, passed (lock 2 of 2 items each; that command
ends in SIGNOFF PARTIAL, since it runs nothing else). Nothing else was skipped beyond what sign-off reports as not
applicable: the kit has no antenna rules, no macro is a hardened block, no fault is listed, and release 1.0 has
no frozen table.

================================ ================== ================== ================== ==================
Figure                           ``iwate_bf``       ``iwate_bf_eco1``  ``iwate_bf_eco2``  ``iwate_bf_eco3``
================================ ================== ================== ================== ==================
setup at SS                      +0.872 ps          +2.729 ps          +2.726 ps          +3.946 ps
hold at FF                       +7.666 ps          +7.750 ps          +7.811 ps          +7.888 ps
power at TT                      120.09 mW          120.69 mW          120.69 mW          120.70 mW
synthesized cells                85,613             86,825             86,825             87,658
wire length                      1,030,455 um       1,062,629 um       1,063,965 um       1,064,408 um
cells added, removed, moved      (no frozen table)  1,127, 175, 0      2,280, 0, 0        0, 0, 0
nets rerouted                                       2,010              190                19
================================ ================== ================== ================== ==================

The slack, power, cell and wire figures equal the design's rows of runs/signoff.csv at their recorded precision,
which come from the runs of record (2026-12-21-signoff-3, 2026-12-21-eco1-signoff, 2026-12-22-eco2-signoff and
2026-12-22-eco3-signoff).

Own checks of release 1.3
-------------------------

``make checks-eco3`` with the macro paths timed on this run's SS parasitics:

::

    check-x-reset: PASS 0 unknown in 524 samples, 2 of 2 register reads
    check-scan-shift: PASS 32 chains of 426 to 427 flops (13657 in all) over 918 cycles, 40 macros watched,
      0 accessed; 2090 spares as listed: 8 used, 2082 free off the chains with every input tied
    check-macro-slack: PASS worst setup slack 64.2 ps out of u_fft.g_memory[1] over 40 macros, floor 30 ps
    check-macro-slack-bist: PASS worst setup slack 51.3 ps into u_fft.g_memory[2] over 40 macros, floor 30 ps
    check-beam-latency: PASS 8 cycles from echo or reference address to beam sum, bound 10
    check-slvt: PASS SLVT 12.12% (12468 of 102899 cells), limit 35%
    check-spare-reach: PASS 95 clusters, spares 8 used, 2082 free, worst reach of a free spare 34.32 um, limit 40 um
    check-floorplan: PASS 0 failures; 2090 spares as listed: 8 used, 2082 free, every input tied, every output open
    check-fingerprint: PASS 338828 cells, 109831 nets, 2280 spares, 41 GDS layers of build/eco2/final match
      eco/release-1.2.fingerprint.toml (135 s)
    compare-gds: PASS 41 layers compared in 170 s, 18 base layers equal by shapes; mask set V1 M2 V2 M3 V3 M4
      V4 M5 V5 M6 V6 M7
    compare-slack: PASS (below)

(lines shortened; the eleventh check is the per-endpoint comparison)

The per-endpoint slack comparison read this run's sign-off reports of releases 1.2 and 1.3::

    func setup SS: 31549 endpoints compared, 1135 under 50 ps, worst loss +0.391 ps at u_counters.count[0][15]$_SDFFE_PP0P_/D
    func hold FF: 31535 endpoints compared, 19767 under 50 ps, worst loss +0.883 ps at u_reg_sync.status_word[162]$_SDFFE_PP0P_/SI
    bist setup SS: 31629 endpoints compared, 1136 under 50 ps, worst loss +0.391 ps at u_counters.count[0][15]$_SDFFE_PP0P_/D
    bist hold FF: 31615 endpoints compared, 20020 under 50 ps, worst loss +0.883 ps at u_reg_sync.status_word[162]$_SDFFE_PP0P_/SI
    shift setup SS: 31549 endpoints compared, 0 under 50 ps, no endpoint held
    shift hold FF: 31542 endpoints compared, 18405 under 50 ps, worst loss +0.883 ps at u_reg_sync.status_word[162]$_SDFFE_PP0P_/SI
    compare-slack: PASS 6 reports, 189419 endpoints compared, 60463 under 50 ps, largest loss +0.883 ps

In every report 0 endpoints lose more than 1 ps, 0 are missing and 0 are new.

Run on the same build after the sign-offs
-----------------------------------------

These targets are not part of ``make signoff``. They ran in the release checkout, on its build, at lower priority
beside the sign-offs of ``iwate_bf`` and ``iwate_bf_eco3`` (the mutants and the equivalence after the bench and
equivalence checks of ``iwate_bf_eco3`` had read the patched sources):

========================================= ===================================================================
Target                                    Result
========================================= ===================================================================
``make compare-selftests``                3 passed, 0 failed: the fingerprint check and the GDS comparison
                                          refused a base with ``spare_0_aoi0`` moved by one site, the slack
                                          comparison refused a report with a loss of 2 ps, a missing endpoint
                                          and an unparsed slack; each passed its good input
``make checks-eco3-selftest``             4 passed, 0 failed: the scan shift, floorplan, chain and reach
                                          checks on used spares, each failing on a used spare missing from the
                                          list and on a free spare left untied
``make eco3-mutants``                     3 killed, 0 survived (``failed_zero``, ``failed_wrong_bit``,
                                          ``revision_one``)
``make equiv-eco3``                       EQUIVALENT: the release 1.3 netlist against the patched RTL, with
                                          scan_en and test_mode held at 0 and the 40 macros compared at their
                                          pins
``make handoff-eco3``                     every view of release 1.3 written to ``build/handoff-eco3/``
``make handoff-check-eco3``               7 passed, 0 failed; spares: 2,280 spare cells of 95 clusters listed
                                          as placed, 8 used on their listed nets, 2,082 free tied and open
``make handoff-check-selftest-eco3``      7 passed, 0 failed
========================================= ===================================================================

The metal stage's build in this checkout gave the same mapping, route and slack as run 2026-12-22-eco3.

A first attempt, on a clean checkout of 3d3be1d with two sign-offs side by side, was stopped at 18:13: the kernel
killed release 1.2's sign-off for lack of memory about ten minutes in, while both sign-offs were in their LVS and
timing steps. Commit 593b288 makes ``make signoff`` run one sign-off at a time unless the machine has at least
90 GB of memory. The peak memory use of the machine in this run, sampled every 10 s, was 29.3 GB, while the
fingerprint self-test ran beside the sign-off of ``iwate_bf``.

Not run
-------

CI was not run beside this release run, for memory. After it ended, ``.ci/run`` in a fresh clone of 2cb70b8 (this
record's first commit) with an empty HOME passed 23 of 23 steps in about 31 minutes (release 1.3's steps: bench
97 s, fingerprint 151 s, metal stage 282 s, masks 159 s, self-tests 28 s, equivalence 186 s).

Pictures: ``runs/pictures/2026-12-22-release-1.3.png`` (the layout) and
``runs/pictures/2026-12-22-release-1.3-change.png`` (the used spares and changed nets) are this build's
``build/eco3/final/iwate_bf.png`` and ``change.png``.
