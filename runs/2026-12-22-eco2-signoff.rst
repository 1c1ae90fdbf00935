2026-12-22-eco2-signoff: run of record of release 1.2 (spare cells)
===================================================================

``make signoff SIGNOFF_DESIGNS=iwate_bf_eco2 SIGNOFF_OPTIONS=--record SIGNOFF_CORES=7 THREADS=8`` on a clean clone of
commit 8321b24, with an empty build folder. Make built release 1.0, the ECO of release 1.1 and the spare stage
from the sources, and the spare stage's DEF came out byte for byte equal to that of run 2026-12-22-eco2. The
sign-off took about 38 minutes on 7 cores beside another sign-off run.

Verdict::

    SIGNOFF PASS iwate_bf_eco2: 30 passed; not applicable: antenna, levels, faults, record

The record check wrote the run's 20 main figures to ``runs/signoff.csv`` (rows ``iwate_bf_eco2``).

Report excerpt::

    PASS  frozen       9 of 9 items passed, 238 s
            note: clock_tree: frozen.except allows 190 changes
            note: logic: frozen.except allows 190 changes
            note: netlist: frozen.except allows 2280 changes
    PASS  bench        16 of 16 items passed, 318 s
    PASS  slack        54 of 54 items passed, 473 s
    PASS  gatesim      24 of 24 items passed, 1259 s
    PASS  ir           2 of 2 items passed, 1315 s
    PASS  drc          3 of 3 items passed, 2264 s
            note: the deck ran on 330 of the die's 1650 windows; --seed draws others
    PASS  goals        6 of 6 items passed, 0 s

================================== ======================================= ================= ==================
Figure                             Target                                  Release 1.2       Release 1.1
================================== ======================================= ================= ==================
verdict, ``func``, ``bist``,       SIGNOFF PASS, same limits, frozen       SIGNOFF PASS      SIGNOFF PASS
``shift``
cells added, moved, removed        2,280 planned, 0 moved                  2,280, 0, 0       n/a
nets rerouted                      the 190 tie nets                        190               n/a
worst setup at SS                  at least +1.7 ps                        +2.726 ps         +2.729 ps
worst hold at FF                   at least +6.8 ps                        +7.811 ps         +7.750 ps
march                              41,059 cycles, RTL and netlists         41,059            41,059
macro paths at SS (``func``,       at least 30 ps                          64.2, 51.3 ps     64.2, 51.3 ps
``bist``)
static IR drop                     at most 3% per rail                     2.16%             2.16%
power at TT                        estimate                                120.69 mW         120.69 mW
placed cells                                                               102,899           100,619
SLVT share                         at most 35%                             12.12%            12.39%
coverage (lines, branches)         90%                                     98.06%, 96.83%    98.06%, 96.83%
mutants (all, control)             85%, 70%                                100%, 100%        100%, 100%
bench time on the RTL              sign-off's time-out 40 s                24.2 s            about 24 s
================================== ======================================= ================= ==================

The worst setup path is ``out_tready`` into ``u_voxel_out.skid_data[59]`` as in release 1.1, and the worst hold
path at FF is ``out_tready`` into ``u_voxel_out.out_tvalid``. Setup lost 0.003 ps and hold gained 0.06 ps:
the spares touch no released net, so the change is the tie wires' coupling in sign-off's extraction. The SLVT
share falls because the 2,280 new cells are LVT and RVT.

The bench ran the 12 runs of the bench patch as it stands at this commit, with the one-word stuck faults at high
addresses of each macro kind (2002 in a reference macro, 1965 in an echo macro, 237, 218 and 118 in the other
three kinds). The gatesim check ran them on the synthesized netlist and on the release 1.2 netlist.

Own checks
----------

The project's checks ran after sign-off in the same ``make signoff``. The scan shift check failed at first::

    check-scan-shift: FAIL build/eco2/final/chains.txt:4: not a line of a chain report

The stage had written the chain writer's description as ``chains.txt``, and the scan shift check reads the chain
report of the stitch stage, whose format release 1.1's ``chains.txt`` has. Commit d6e8b19 gives the check release
1.1's chain report, which release 1.2 keeps, and writes the chain writer's description as
``chain_description.txt``. ``make checks-eco2`` was then run again on the same build, with sign-off's SS
parasitics, after the clone was brought to d6e8b19; no layout stage was redone. All 7 passed:

- ``check-x-reset``: 0 unknown in 524 samples.
- ``check-scan-shift``: 32 chains of 426 to 427 flip-flops (13,657) shifted over 918 cycles through the release
  1.2 netlist, 0 of 40 macros accessed, 2,090 spares off the chains with every input tied.
- ``check-macro-slack``: 64.2 ps out of ``u_fft.g_memory[1]``; ``check-macro-slack-bist``: 51.3 ps into
  ``u_fft.g_memory[2]``.
- ``check-beam-latency``: 8 cycles, bound 10.
- ``check-slvt``: 12.12% (12,468 of 102,899 cells).
- ``check-spare-reach``: 95 clusters, 119,876 cells measured, worst reach 34.32 um (a tap cell at the east edge
  of the south band, from cluster 78), limit 40 um.

Pictures: ``runs/pictures/2026-12-22-eco2-signoff.png`` is this run's layout, and
``runs/pictures/2026-12-22-eco2-spares.png`` shows the clusters and their 40 um reach, drawn from the DEF of run
2026-12-22-eco2, which is equal to this run's.
