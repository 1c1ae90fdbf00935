2026-12-23-square-signoff: run of record of release 2.0
=======================================================

``make signoff SIGNOFF_DESIGNS=iwate_bf_square SIGNOFF_OPTIONS=--record`` ran twice, each time on a clean clone of
the project with an empty build folder, in a folder beside the lock's source so that the lock check applies. The
recipe built release 1.0's layout first, since its build step falls back to the default target when no release
design is named, then ``make square`` on 8 threads, the whole sign-off on 7 cores, and the project's own checks of
the derivative (``make checks-square``) with sign-off's extracted SS parasitics for the macro paths.

First run, 824f3cf
------------------

The run took 49 minutes and failed one rule::

    FAIL  electrical   18 of 19 items passed, 809 s
            fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_in[0]
    SIGNOFF FAIL iwate_bf_square (not signed off): 28 passed; failed: electrical; not applicable: frozen, antenna, levels, faults, record
    iwate_bf_square own checks: checks: 8 passed, 0 failed

The detailed placement stage gives every port a buffer, and the clock stage's repair took the buffer of
``scan_in[0]`` out again (``rebuffer56``), so the port met the first flip-flop of chain 0 directly. The post-route
stage now gives every input port whose buffer the repairs took out one again (commit fedea66). It found three,
``scan_in[0]``, ``[13]`` and ``[15]``; sign-off had counted only ``scan_in[0]``, whose load is a flip-flop, while the
other two met inverters of the repair, which sign-off takes as buffers. ``signoff run --only electrical,slack`` on the rebuilt layout passed both (19 of 19
and 54 of 54 items), with the same slack.

Second run, fedea66
-------------------

The run took 52 minutes: the two builds about 10, sign-off 41, the own checks about 1. The verdict::

    SIGNOFF PASS iwate_bf_square: 29 passed; not applicable: frozen, antenna, levels, faults, record
    iwate_bf_square own checks: checks: 8 passed, 0 failed

The record check reports not applicable under ``--record``, which writes the run's 20 figures to
``runs/signoff.csv`` instead of comparing them. The lock check passed, 3 of 3 items. The own checks::

    check-x-reset: PASS 0 unknown in 524 samples, 2 of 2 register reads
    check-scan-shift: PASS 32 chains of 426 to 427 flops (13657 in all) over 918 cycles, 40 macros watched, 0 accessed, 13657 scan flops in the netlist, 1892 spares off the chains, every input tied
    check-macro-slack: PASS worst setup slack 97.4 ps out of u_ifft.g_bank[6].u_collar.g_sram.u_sram.u_macro (in 111.3, out 97.4) over 40 macros, floor 30 ps
    check-macro-slack-bist: PASS worst setup slack 94.0 ps into u_fft.g_memory[2].u_collar.g_sram.u_sram.u_macro (in 94.0, out 97.4) over 40 macros, floor 30 ps
    check-beam-latency: PASS 8 cycles from echo or reference address to beam sum (echo 8, reference 8, package constant 8), bound 10
    check-slvt: PASS SLVT 12.54% (13061 of 104124 cells; LVT 27823, RVT 63240), limit 35%
    check-spare-reach: PASS 86 clusters, 119122 cells measured, worst reach 34.37 um at PHY_EDGE_ROW_204_10_Right_13745 (TAPCELL_ASAP7_75t_R) from cluster 41, limit 40 um
    check-floorplan-square: PASS 0 failures in build/square/final/iwate_bf.odb, 1892 spares off the chains, every input tied

The layout picture is ``runs/pictures/2026-12-23-square-signoff.png``, the placed design
``2026-12-23-square-placed.png`` and the congestion map of the clock stage's placement
``2026-12-23-square-congestion.png``, all drawn from this run's build.

Figures
-------

The figures of both runs, the electrical rule aside, are the same; the table gives the second run's.

================================ ==================================== =================================
Figure                           Release 2.0                          Release 1.3 (run
                                                                      2026-12-22-release-1.3)
================================ ==================================== =================================
die                              381.94 x 389.88 um, 148,912 um2      498.15 x 322.38 um, 160,594 um2
setup at SS, ``func``, ``bist``  +2.658 ps, ``out_tready`` into       +3.946 ps, ``out_tready``
                                 ``line_sent_pulse``
setup at SS, ``shift``           +4.742 ns between flip-flops,
                                 +3.322 ns at the outputs
hold                             +6.410 ps at FF                      +7.888 ps at FF
voxel outputs at SS              +84.6 ps
port registers against the mean  12.4 ps at SS (at most 34 ps)
static IR drop                   VDD 1.383%, VSS 1.410%               2.16%
power at TT, form phase          121.42 mW (79.23 mW macros)          120.70 mW
synthesized cells                87,658                               87,658
cells, buffers and ties aside    87,436 (sign-off's size check)
placed cells with buffers        104,124 (``make checks-square``)     102,899
wire length                      815,375 um                           1,064,408 um
DRC                              0 beyond the 13 stock rules
                                 (111,192 stock markers)
march of all 40 macros           41,059 cycles                        41,059 cycles
================================ ==================================== =================================

The IR drop's worst points are a clock buffer in a strip channel of the north row (VDD) and an inverse-FFT macro
(VSS).

CI
--

``.ci/run`` in a fresh clone with an empty HOME ran twice. On 9ad8761 it passed 29 of 30 steps in 32 minutes: the
derivative's configuration step ran before any step had written release 1.3's patched sources and failed on the
missing files, and every other step of the derivative's lane passed (flow through the post-route stages in 342 s,
early check on the placed database in 201 s, floorplan check and its self-test, equivalence of the post-route
netlist). CI now writes those sources once before the lane starts (2fb0c4e). On 3a37a2c it passed 31 of 31 steps
in 34 minutes, against about 31 minutes for release 1.3's CI: the derivative's lane runs beside the release steps
(``square-flow`` 373 s at 7 threads beside ``flow`` 174 s at 8), and its own steps add about 10 minutes of work that
the release steps hide. Both runs overlapped the end of this sign-off, under ``nice``.

Not run or not judged: the antenna check (the kit has no antenna rules), the frozen check (the derivative freezes
nothing), the levels check (no macro is a hardened block) and the faults check (none is listed). The DRC deck ran
on 305 of the die's 1,521 windows, and 111,192 markers in 13 rules that stock blocks also break were not judged.
Every figure on a macro path, the macros' power and the IR drop rest on the fakerams' typical-only views and
stated power, and are estimates.
