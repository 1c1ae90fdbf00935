2026-12-23-fast-retiming: the fifth RTL patch of the 1.6 GHz grade
===================================================================

The trial (run 2026-12-23-fast-trial) showed every failing endpoint after the clock tree starting at
``out_tready``, and no logic unit failing. The fifth patch, ``eco/05-rtl.patch`` (commit 0c04497), therefore
changes one unit, the voxel output stage ``bf_voxel_out``, and is applied with the patches of releases 1.1 and
1.3 to a copy of ``rtl/`` (``make fast-sources``); ``rtl/`` is unchanged.

What the patch changes
----------------------

- Each of the 74 bits of ``out_tdata``, ``out_tlast`` and ``out_tuser`` is loaded from an instantiated
  ``AO22x1`` that takes ``out_tready`` on A1 and its complement on B1. Its A2 and B2 inputs are the bit's next
  value for a taken beat and for a held one, formed from registers a cycle ahead, with the reset folded into both.
- ``out_tvalid``, the skid register's valid flag and ``line_sent_pulse`` take the same form on kept nets
  (``take_valid``, ``hold_valid``, ``hold_skid_valid``, ``take_line_sent``), so that synthesis does not merge the
  port into their other terms again.
- The skid register's data loads on a pop while ``out_tvalid`` is high, a term that the port does not reach.
- No stage is added and no other unit changes: the spectrum address to beam sum latency stays 8 cycles, the line
  period 8,192 cycles at C = 2.

A weakness that the patch keeps: the complement of ``out_tready`` is one inverter shared by every select, so the
B1 side of each select passes one gate more than the A1 side. ASAP7 has no multiplexer cell, and an AND-OR cell
needs both polarities of its select. Repair then builds the two fanout trees behind that inverter
(``_103249_``, up to 7 loads, then buffers or inverters of 17 to 30 loads each).

The forward FFT's complex multipliers, the thinnest logic of the trial (+2.8 ps after the tree, +7.1 ps routed),
were not re-timed: the grade's routed layout keeps +9.6 ps in ``u_fft`` and +9.1 ps in ``u_match`` (run
2026-12-23-fast-route), and no proof of a re-timed multiplier was finished.

Tests of the patched stage
--------------------------

``make test-voxel-out-fast`` runs the unit bench and the unit proof of release 1.0's voxel output stage on the
patched file, and their self-test with the A1 select of the output registers turned to the complement. On this
run (commit 72fa759, 38 s)::

    test-voxel-out-bench: PASS 85878 beats in, 84917 out in order, 296 resets, 200135 cycles
    test-voxel-out-formal: PASS proved by 20-step induction, base case 20 cycles from power-up; 4 covers reached by cycle 15
    test-voxel-out-selftest: PASS bad input refused: 106672 errors, first: beat 1: ...
    test-voxel-out-selftest: PASS bad input refused: prove FAIL at step 11, voxel_out_formal.sv line 210: ...

CI runs the same target in the grade's lane. Sign-off's bench, coverage and mutant checks passed on the patched
sources at 625 ps (``signoff run signoff/iwate_bf_fast.toml --only lock,design,bench,coverage,mutants``: bench 16
of 16, mutants 2 of 2). The bench and the proof check that every beat leaves once, in order and by the stream's
rules; that the patched stage is equivalent to release 1.3's cycle for cycle was not proved here.

Synthesis
---------

Synthesis of the patched sources for 625 ps gave 87,011 cells (release 2.0: 87,658) and 11,892 um2 of standard
cells, 2,709 cells in ``u_voxel_out`` (2,477 in release 2.0); the table by unit is in the specification (1.6 GHz
grade of release 3.0, Cells by unit). The floorplan's starting utilization is 66.92%.
