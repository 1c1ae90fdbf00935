2026-12-21-voxel-out: unit bench and proof of the voxel output stage
====================================================================

The closure review of the voxel output stage had been worked in a bench and a bounded formal check that were
not in the repository, and the check reached beat order at 19 cycles only. Both are now in ``tests/voxel_out/``
and run by ``make test-voxel-out``, on commit 6b4264c with 4 threads.

Results
-------

::

    test-voxel-out-bench: PASS 85878 beats in, 84917 out in order, 296 resets, 200135 cycles
    test-voxel-out-formal: PASS proved by 20-step induction, base case 20 cycles from power-up; 4 covers reached by cycle 15
    test-voxel-out: 2 passed, 0 failed

The 961 beats not sent were in flight at a reset. Seeds 2 to 8 passed as well, with 78,222 to 84,343 beats sent
and 274 to 313 resets each. ``make test-voxel-out`` took 9.0 s (the proof 8 s of it) and the self-test 2.3 s;
the CI step, which runs both, took 14 s.

Depth
-----

A first harness numbered the beats from reset and compared the beat of a chosen number at the port. Its bounded
check grew about twofold in time with each cycle of depth: 20 cycles took 4 minutes and 21 cycles 22 minutes,
with the samples cut to 16 bits and no shift. The harness now follows one picked beat through the stage by the
count of beats ahead of it, and asserts on every cycle that the beat sits unchanged in the register where that
count puts it. With that and the bounds on the buffer count, the properties are inductive. The base case of 20
cycles and the induction step of 20 cycles take 8 s together, and 4 cycles of induction were already enough.
A plain bounded check of the new harness to 40 cycles took 46 s.

Self-test
---------

``make test-voxel-out-selftest`` drops ``out_tready`` from ``load_output`` in a copy of the stage::

    test-voxel-out-selftest: PASS bad input refused: 319663 errors, first: beat 2: data fffc000000000000 last 1
      line 0, expected ffff000000020000 0 1 (simulator exit 1)
    test-voxel-out-selftest: PASS bad input refused: prove FAIL at step 12, voxel_out_formal.sv line 198:
      assert (held == in_flight);

Other changes to copies of the stage were run by hand with the same targets:

========================================================= ======================== ==========================
Change                                                    Bench                    Proof
========================================================= ======================== ==========================
``load_output`` without ``~out_tvalid``                   fails (nothing offered)  fails (offer due), step 11
``voxel_ready`` at ``<=`` instead of ``<`` the depth      fails (wrong beat)       fails (count bound), 14
``out_tvalid`` cleared by ``rst`` alone                   fails (valid on reset)   fails (valid on reset), 11
skid ``last`` taken from the buffer                       fails (wrong beat)       fails (beat in place), 13
pop without the skid register free                        fails (wrong beat)       fails (beats held), 13
rounding bit without the zero-shift term                  fails (wrong beat)       fails (beat in place), 9
``line_sent_pulse`` without ``out_tready``                fails (pulse)            passes
``load_skid`` on every pop                                passes                   passes
``load_skid`` without ``~out_tvalid``                     passes                   passes
========================================================= ======================== ==========================

The bench first passed the copy without ``~out_tvalid``, which holds ``out_tvalid`` low until ``out_tready``
rises. It now counts edges with beats in flight and nothing offered. The ``load_skid`` changes only add writes of
the skid data on edges after which the skid register stays empty, so nothing can see them. The proof does not look at
``line_sent_pulse``.

Not checked
-----------

The proof ties ``shot_shift`` to 0 and the samples to 16 bits, so scaling under a shift,
``sat_voxel_pulse`` and ``line_sent_pulse`` are checked by the bench only, and it holds ``test_mode`` at 0. The bench runs in the
project's simulator, not in Verilator. Both read internal names of ``bf_voxel_out`` (the count, the pointers,
the skid and shift registers), so a rename there stops them with an error rather than a pass.
