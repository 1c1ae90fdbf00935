2026-12-24-form-probe: start of the form phase, first-line latency and status snapshot age
==========================================================================================

This run measured, in simulation, three figures that the interface description states: the cycles from the last
start condition of a form phase to the start of the phase and to ``in_tready`` falling, the cycles to the first
line's last beat with ``out_tready`` high, and the renewal period and oldest read of the status snapshot. It
changes no design file, test or limit.

What was run
------------

``scripts/form_probe.sh RELEASE LANES OUT workload saturate marker_hold`` for release 2.0 (``make eco3-sources``,
``clk`` at 680 ps) and release 3.0 (``make fast-sources``, ``clk`` at 625 ps), each at C = 2 and at C = 4, four
runs side by side on the RTL, bench and patches of 279538d (unchanged in 88de195). The script builds the main bench
with ``tests/latency/form_probe.sv`` bound into it; the probe only prints cycle stamps, and its header says how
they are counted. At C = 4 the script sets the lane count in a copy of the package and of the bench's ID check.
``reg_clk`` is the bench's 5 ns.

The two release 3.0 runs were made before the script's verdict line was corrected (it printed the last log line,
which is now the probe's snapshot line, in place of the bench's verdict); their verdicts below are read from the
test logs.

Bench verdicts
--------------

=========== ===== ============ =========== =========== ======================================================
Release     C     workload     saturate    marker_hold Note
=========== ===== ============ =========== =========== ======================================================
2.0         2     BENCH PASS   BENCH PASS  BENCH PASS
2.0         4     BENCH PASS   BENCH FAIL  BENCH PASS  saturate's stuck bit names ``g_macro[3]`` of a lane,
                                                       which C = 4 does not have (two macros a lane), so the
                                                       test stops at cycle 663 before any form phase
3.0         2     BENCH PASS   BENCH PASS  BENCH PASS
3.0         4     BENCH PASS   BENCH FAIL  BENCH PASS  as for release 2.0 at C = 4 (cycle 721)
=========== ===== ============ =========== =========== ======================================================

The C = 4 failure is a fixture of the test, which was written for the released C = 2; the test and the bench are
unchanged. ``marker_hold`` has no form phase (it checks that none starts), so it gives snapshot figures only.

Form phase
----------

Edges are counted from the ``clk`` edge on which the last start condition rises in the core (run_pending,
shot_complete or delays_valid, with BIST not running). ``workload`` writes the run command after the shot is
complete, so run_pending rises last; ``saturate`` writes it before, so shot_complete rises last, 2 edges after the
last write into the echo and reference stores. ``out_tready`` was high throughout in both tests.

=========== ===== ============= ========= ============= ================ ================
Release     C     Last          form_busy ``in_tready`` First line's     Second line's
                  condition     rises     low from      last beat leaves last beat leaves
=========== ===== ============= ========= ============= ================ ================
2.0         2     run_pending   +5        +6            +10,859          +19,051
2.0         2     shot_complete +5        +6            +10,859          n/r
2.0         4     run_pending   +5        +6            +6,763           +10,859
3.0         2     run_pending   +5        +6            +10,859          +19,051
3.0         2     shot_complete +5        +6            +10,859          n/r
3.0         4     run_pending   +5        +6            +6,763           +10,859
=========== ===== ============= ========= ============= ================ ================

(n/r: the probe prints the second line only for the phase it is watching when that line leaves; the ``saturate``
phase has one line.) The first line's last beat leaves 16,384 / C + 2,667 cycles after the last start
condition at both C and in both releases, and the second 16,384 / C cycles later. Counted from the last store
write, the same beat leaves 2 cycles later (10,861 at C = 2).

Status snapshot
---------------

Over every pair of loads with the link up, the snapshot was renewed every 3.000 ``reg_clk`` cycles in all twelve
test runs, and the oldest read (a read on the edge that loads the next snapshot) took a snapshot 5.722 ``reg_clk``
cycles old in release 2.0 and 5.749 in release 3.0, which is 6 ``reg_clk`` cycles less 2 ``clk`` cycles (release
3.0's C = 4 ``saturate`` run, 18 loads, gave 5.733). The bound of 6 ``reg_clk`` cycles follows from the crossing:
the toggle needs two synchronizer edges and one load edge on the register side, and the acknowledge comes back
and the next snapshot is taken within 4 ``clk`` cycles, well inside one ``reg_clk`` cycle, so each snapshot is
loaded 3 ``reg_clk`` cycles after the one before and is read until the next one is loaded. The simulation has no
metastability, which can only delay the acknowledge in the core by one ``clk`` cycle and so make a snapshot
younger, not older.

Documents
---------

The interface description (Form phase and voxel stream; Register port) states these figures.
