2026-12-22-release-1.2: release runs of releases 1.2, 1.1 and 1.0
=================================================================

The three designs were signed off with the release bars from clean checkouts with empty build folders, in two
runs side by side on 7 cores each. Make built every layout from the sources in each run.

``make signoff SIGNOFF_DESIGNS=iwate_bf_eco2 SIGNOFF_OPTIONS=--release SIGNOFF_CORES=7`` on commit 6fd39cb, which
holds the figures of release 1.2's run of record (run 2026-12-22-eco2-signoff), built all three layouts and signed
off release 1.2::

    SIGNOFF PASS iwate_bf_eco2: 31 passed; not applicable: antenna, levels, faults
    PASS  frozen       9 of 9 items passed, 267 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       22 of 22 items passed, 0 s
    checks: 7 passed, 0 failed

``make signoff SIGNOFF_DESIGNS="iwate_bf iwate_bf_eco1" SIGNOFF_OPTIONS=--release SIGNOFF_CORES=7`` on commit
949aa9c signed off releases 1.0 and 1.1 again, each with the record check against its rows of runs/signoff.csv::

    SIGNOFF PASS iwate_bf: 30 passed; not applicable: frozen, antenna, levels, faults
    checks: 6 passed, 0 failed
    SIGNOFF PASS iwate_bf_eco1: 31 passed; not applicable: antenna, levels, faults
    checks: 6 passed, 0 failed

Between 949aa9c and 6fd39cb only documents, run records, release 1.2's rows of runs/signoff.csv, its pictures and
the chain report that ``mk/eco2.mk`` gives release 1.2's scan shift check changed; none of them is read by the
sign-off or the own checks of releases 1.0 and 1.1. Later commits change documents and run records only.

============================== =================== =================== ===================
Figure                         ``iwate_bf``        ``iwate_bf_eco1``   ``iwate_bf_eco2``
============================== =================== =================== ===================
setup at SS                    +0.872 ps           +2.729 ps           +2.726 ps
hold at FF                     +7.666 ps           +7.750 ps           +7.811 ps
power at TT                    120.09 mW           120.69 mW           120.69 mW
macro paths, ``bist`` legs     64.0, 64.0 ps       64.2, 51.3 ps       64.2, 51.3 ps
SLVT share                     11.78%              12.39%              12.12%
scan chains shifted            32 of 421 to 422    32 of 426 to 427    32 of 426 to 427
spare reach                                                            34.32 um
============================== =================== =================== ===================

Each figure equals that of the design's run of record (runs 2026-12-21-signoff-3, 2026-12-21-eco1-signoff and
2026-12-22-eco2-signoff). Release 1.1's record check passed with the bench patch of this commit, whose one-word
stuck cases came after its run of record; the bench figures that the record compares (line, march and echo
cycles, the power workload's window) did not change.

Nothing was skipped beyond what sign-off reports as not applicable: the kit has no antenna rules, no macro is a
hardened block, no fault is listed, and release 1.0 has no frozen table.

CI
--

``.ci/run`` in a fresh clone of 5ae58ae with an empty HOME, at lower priority beside the two runs above, passed 17
of 17 steps in about 25 minutes; the new steps: spare stage 73 s, reach check 2 s, spare self-tests 20 s, report
check 6 s, equivalence 77 s.
