2026-12-23-fast-signoff: run of record of release 3.0
=====================================================

``make signoff SIGNOFF_DESIGNS=iwate_bf_fast SIGNOFF_OPTIONS=--record`` ran on clean clones of the project beside
the lock's source, each with an empty build folder: the recipe built the grade's layout (``make fast``, 8 threads),
ran the whole sign-off on 7 cores and then the grade's own checks (``make checks-fast``) with sign-off's extracted
SS parasitics for the macro paths.

First run, ca20c5c
------------------

The layout of commit 72fa759 (run 2026-12-23-fast-route: +1.5 ps setup and +1.2 ps hold at FF in the flow's timer).
Sign-off failed two checks and passed the 22 others that it reached (frozen and antenna not applicable) before the run
was stopped at 48 minutes, during the
DRC::

    FAIL  crossings    10 of 11 items passed, 804 s
            fail reset/reg_rst_n: reg_rst_n to u_reg_rst_sync.stage1: stage 1 of 2 (u_reg_rst_sync.stage1) must feed one flip-flop of its own clock and nothing else, and feeds scan_lockup_0, u_reg_rst_sync.stage2
    FAIL  slack        49 of 54 items passed, 1086 s
            fail setup/func/SS: -0.002115 ns (at least 0), scan_in[19] to u_fft.u_butterfly.u_second_twiddle.table_sine_q[0]$_DFF_P_/SI; 1 of 31408 endpoints miss
            fail hold/func/FF: -0.003526 ns (at least 0), out_tready to u_voxel_out.skid_valid$_DFF_P_/D; 1 of 31394 endpoints miss
            (the same two in bist, and the hold in shift at -0.003392 ns)

The run was stopped, and its DRC, mutants, goals and record checks and the own checks did not run. When its clone
was removed, the stopped run had already left DRC files in the next run's out folder, and that run's first
invocation refused the folder (``holds files that signoff did not write``) after building the layout; the folder
was emptied and the same clone's ``make signoff`` ran again, reusing its build.

What the first run showed:

- Crossings: the stitch ends chain 0's ``reg_clk`` segment on the register reset's first synchronizer stage, which
  then feeds the lockup latch. Release 1.0's stitch script keeps first stages off a chain's end only. A stitch that
  swaps the segment's end was built (``make fast`` with the change): the two changed scan connections changed the
  repair of the detailed placement (+18.4 ps placed in place of +8.7 ps) and the clock tree, and the routed design
  ended at -46.1 ps on ``out_tready``, with a 44.6 ps RVT hold pad of the clock stage on the port's tree; the late
  stage brought it to -42.9 ps only. The change was not kept, and the miss stands in signoff/pending
  (``fast-scan-segment-end``).
- Setup on a scan input: the scan inputs are timed in ``func`` against one core period from the mean clock arrival
  (378 ps at SS), so ``scan_in`` to the first flip-flop has about 247 ps; sign-off's extraction read the path
  through three RVT buffers on a long wire 12 to 22 ps slower than the flow's. The late stage now also gives the
  cells of scan-input paths under 30 ps a faster flavour where the endpoint keeps 2 ps of hold.
- Hold on ``skid_valid``: sign-off read it 4.7 ps below the flow's +1.2 ps. The difference lies in extraction or in
  the register that each takes as the port reference (sign-off's is ``u_ifft.u_control.arrival_beat[4]``, at
  224.3 ps at FF); it was not taken apart. The final stage's return of cells to LVT had taken 2.1 ps of that hold. The late stage now gives out_tready's registers under 8 ps of hold a
  slower gate before D where their setup keeps 5 ps (``skid_valid``'s AND to LVT, +4.6 ps in the flow at the late
  stage); the design's worst hold at FF after the final stage is +2.4 ps in the flow's timer.

Second run, ee5a1c2
-------------------

The layout of commit ee5a1c2, whose late stage adds the scan-input and hold steps (run 2026-12-23-fast-route gives
the stage). The flow's timer read +1.5 ps setup at SS and +2.4 ps hold at FF at the final stage. Sign-off::

    FAIL  crossings    10 of 11 items passed, 823 s
            fail reset/reg_rst_n: reg_rst_n to u_reg_rst_sync.stage1: stage 1 of 2 (u_reg_rst_sync.stage1) must feed one flip-flop of its own clock and nothing else, and feeds scan_lockup_0, u_reg_rst_sync.stage2
    FAIL  slack        51 of 54 items passed, 1385 s
            fail hold/func/FF: -0.002308 ns (at least 0), out_tready to u_voxel_out.skid_valid$_DFF_P_/D; 1 of 31394 endpoints miss, by 0.002308 ns in all
            fail hold/bist/FF: -0.002308 ns (at least 0), out_tready to u_voxel_out.skid_valid$_DFF_P_/D; 1 of 31474 endpoints miss
            fail hold/shift/FF: -0.002146 ns (at least 0), out_tready to u_voxel_out.skid_valid$_DFF_P_/D; 1 of 31401 endpoints miss

The verdict, after 88 minutes of sign-off::

    SIGNOFF FAIL iwate_bf_fast (not signed off): 27 passed; failed: crossings, slack; not applicable: frozen, antenna, levels, faults, record

Its figures: setup +1.897 ps at SS, hold -2.308 ps at FF, form-phase power at TT 133.08 mW (release 2.0: 121.42 mW),
87,011 synthesized cells, wire length 832,110 um. Every other check passed: rebuilt, lock (3 of 3), size, placement,
structure, design (14 of 14), equiv (6 of 6), grid, lvs, bench (16 of 16), coverage, parasitics, electrical (19 of
19), corners, power, exceptions, constrained, clocks, sdc, macros (19 of 19), gatesim (24 of 24), routing, rtl, ir
(2 of 2), mutants (2 of 2), drc (3 of 3) and goals (5 of 5); frozen, antenna, levels, faults and record are not
applicable (record, because ``--record`` writes the figures instead of comparing them). Setup has no miss in any mode. The scan-input setup miss of the
first run is closed. The hold at FF into ``skid_valid`` went from -3.526 to -2.308 ps: the late stage's slower AND
gave 1.3 ps in sign-off against 3.4 ps in the flow. The recipe's own checks (``make checks-fast`` with sign-off's extracted SS parasitics for the
macro paths) passed 8 of 8; the macro paths read +85.1 ps in ``func`` (inverse-FFT read data out) and +33.7 ps in
``bist`` (into lane 1's echo store), and the other seven figures equal those below. The whole recipe took 94 minutes
on the clone's second invocation.

The own checks ran outside the run, on a build of the same commit in the working tree (8 threads, the same stages
and figures), with the flow's extraction for the macro paths (``make checks-fast``, 6.5 minutes), 8 of 8::

    check-x-reset: PASS 0 unknown in 524 samples, 2 of 2 register reads
    check-scan-shift: PASS 32 chains of 426 to 427 flops (13657 in all) over 918 cycles, 40 macros watched, 0 accessed, 13657 scan flops in the netlist, 1892 spares off the chains, every input tied
    check-macro-slack: PASS worst setup slack 81.8 ps out of u_ifft.g_bank[6].u_collar.g_sram.u_sram.u_macro (in 97.7, out 81.8) over 40 macros, floor 30 ps
    check-macro-slack-bist: PASS worst setup slack 36.3 ps into g_lane[1].u_lane.u_echo_store.g_macro[2].u_collar.g_sram.u_sram.u_macro (in 36.3, out 81.8) over 40 macros, floor 30 ps
    check-beam-latency: PASS 8 cycles from echo or reference address to beam sum (echo 8, reference 8, package constant 8), bound 10
    check-slvt: PASS SLVT 29.95% (31556 of 105373 cells; LVT 20097, RVT 53720), limit 35%
    check-spare-reach: PASS 86 clusters, 120371 cells measured, worst reach 31.89 um at PHY_EDGE_ROW_1266_3_Right_5491 (TAPCELL_ASAP7_75t_R) from cluster 2, limit 40 um
    check-floorplan-square: PASS 0 failures in build/fast/final/iwate_bf.odb, 1892 spares off the chains, every input tied

The ``bist`` macro bound is 36.3 ps into lane 1's echo store, not the forward-FFT store that review case 31 named
(39.0 ps expected there); both keep the 30 ps floor. The floorplan check is the slot's check with the grade's
settings (its label is the slot's target's). ``make handoff-fast`` with its check and self-test (7 of 7 each) and
``make equiv-fast`` (EQUIVALENT) ran on the same build.

The layout picture is ``pictures/2026-12-23-fast-route.png`` (the same layout; this run's build was not drawn
again), and the figures that ``--record`` wrote into the clone's runs/signoff.csv are not committed, since the run did not
pass.

Third run, 73f6f86
------------------

The layout of commit 73f6f86, whose second post-route stage ``late_wires`` swaps ``u_reg_rst_sync.stage1`` and
``stage2`` in chain 0 and resizes ``skid_valid``'s clock buffer, and whose late stage keeps ``out_tready``'s
registers at their flavour (run 2026-12-23-fast-late-wires). On a fresh clone, from 22:35 to 23:28 UTC: the build took
6 minutes, sign-off 44 minutes (2,640 s to its last check) and the own checks 3 minutes. Sign-off::

    PASS  crossings    11 of 11 items passed, 1020 s
    PASS  slack        54 of 54 items passed, 706 s
    PASS  drc          3 of 3 items passed, 2640 s
    PASS  mutants      2 of 2 items passed, 2310 s
    PASS  goals        5 of 5 items passed, 0 s
    SIGNOFF PASS iwate_bf_fast: 29 passed; not applicable: frozen, antenna, levels, faults, record
    iwate_bf_fast own checks: checks: 8 passed, 0 failed

(lines picked from the run's summary.) Its figures, which ``--record`` wrote into the clone's runs/signoff.csv and
which are committed: setup +1.897 ps at SS, hold +2.012 ps at FF, form-phase power at TT 133.067 mW, 87,011
synthesized cells, cell area 14,793.1 um2, wire length 832,111 um, 94,727 timed endpoints, 17 exceptions on 1,172
endpoints, line rate 16,384. Every check passed: rebuilt, lock (3 of 3), size, placement, structure, grid, design (14
of 14), lvs, equiv (6 of 6), coverage, parasitics, electrical (19 of 19), slack (54 of 54), corners (14 of 14),
crossings (11 of 11), power, bench (16 of 16), macros (19 of 19), exceptions, clocks, constrained, sdc, gatesim (24 of
24), rtl, routing, mutants (2 of 2), drc (3 of 3) and goals (5 of 5); frozen, antenna, levels, faults and record are
not applicable. The own checks of the recipe (sign-off's SS parasitics for the macro paths)::

    check-x-reset: PASS 0 unknown in 524 samples, 2 of 2 register reads
    check-scan-shift: PASS 32 chains of 426 to 427 flops (13657 in all) over 918 cycles, 40 macros watched, 0 accessed, 13657 scan flops in the netlist, 1892 spares off the chains, every input tied
    check-macro-slack: PASS worst setup slack 85.1 ps out of u_ifft.g_bank[6].u_collar.g_sram.u_sram.u_macro (in 105.2, out 85.1) over 40 macros, floor 30 ps
    check-macro-slack-bist: PASS worst setup slack 33.7 ps into g_lane[1].u_lane.u_echo_store.g_macro[2].u_collar.g_sram.u_sram.u_macro (in 33.7, out 85.1) over 40 macros, floor 30 ps
    check-beam-latency: PASS 8 cycles from echo or reference address to beam sum (echo 8, reference 8, package constant 8), bound 10
    check-slvt: PASS SLVT 29.95% (31556 of 105373 cells; LVT 20097, RVT 53720), limit 35%
    check-spare-reach: PASS 86 clusters, 120371 cells measured, worst reach 31.89 um at PHY_EDGE_ROW_1266_3_Right_5491 (TAPCELL_ASAP7_75t_R) from cluster 2, limit 40 um; cluster 23 alone reaches 1462 cells
    check-floorplan-square: PASS 0 failures in build/fast/final/iwate_bf.odb, 1892 spares off the chains, every input tied

The scan shift check read the chain report that the late_wires stage traced from the layout. The layout picture of
this run's build is ``pictures/2026-12-23-fast-signoff.png``. On a build of the same commit in the working tree,
``make handoff-fast``, ``make handoff-check-fast`` (7 of 7, the abstracts within 0.99 ps of flat timing at every
port) and its self-test (7 of 7), and ``make equiv-fast`` (EQUIVALENT) ran.

What was not run
----------------

- The first two runs did not pass; the third gave SIGNOFF PASS.
- The release run of six designs is its own run (pending row ``release-3.0-release-run`` until it passes), and CI
  has not run on the late_wires stage (pending row ``release-3.0-ci``). Sign-off's early check on the grade's placed
  database ran only in CI (step fast-early, passed in 438 s, on a4c73b5).
