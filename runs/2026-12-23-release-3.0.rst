2026-12-23-release-3.0: release run of releases 3.0, 2.0, 1.3, 1.2, 1.1 and 1.0
==============================================================================

``make signoff SIGNOFF_OPTIONS=--release`` on one clean checkout of 47d3956 with an empty build folder, in a folder
beside the lock's source so that the lock check applies, built the six layouts from the sources (releases 1.0 to 1.3
by ``make final``, ``eco1``, ``eco2`` and ``eco3``, release 2.0 by ``make square`` and release 3.0 by ``make fast``,
all at 8 threads), signed off the six designs with the release bars one after another on 7 cores each (one lane,
since the machine has 47 GB of memory), and then ran the own checks of each. Commit 47d3956 holds the figures of
release 3.0's run of record (run 2026-12-23-fast-signoff, third run) and differs from that run's commit, 73f6f86,
only in documents, run records, runs/signoff.csv, the pending list and the layout picture. Release 1.2's base
layout was checked against its fingerprint (``check-fingerprint: PASS 338828 cells, 109831 nets, 2280 spares, 41 GDS
layers of build/eco2/final match eco/release-1.2.fingerprint.toml``).

The run started at 23:34 UTC and ended at 04:49 UTC (5 hours 15 minutes). Sign-off times, from the end of each log: release
1.2 to 00:29, 1.0 to 01:08, 2.0 to 01:58 (after its 5-minute build), 3.0 to 02:47 (after its 7-minute build), 1.3 to
03:33 and 1.1 to 04:22; the own checks of all six to 04:49.

::

    signoff: 1 lane(s), 47 GB of memory, 7 cores a run
    iwate_bf_eco2: SIGNOFF PASS iwate_bf_eco2: 31 passed; not applicable: antenna, levels, faults
    iwate_bf: SIGNOFF PASS iwate_bf: 30 passed; not applicable: frozen, antenna, levels, faults
    iwate_bf_square: SIGNOFF PASS iwate_bf_square: 30 passed; not applicable: frozen, antenna, levels, faults
    iwate_bf_fast: SIGNOFF PASS iwate_bf_fast: 30 passed; not applicable: frozen, antenna, levels, faults
    iwate_bf_eco3: SIGNOFF PASS iwate_bf_eco3: 31 passed; not applicable: antenna, levels, faults
    iwate_bf_eco1: SIGNOFF PASS iwate_bf_eco1: 31 passed; not applicable: antenna, levels, faults

Every design passed the lock check (3 of 3 items) and the record check (22 of 22 items) against its rows of
runs/signoff.csv. The pending list held four rows whose keys are the project's own and name no check of sign-off
(``handoff-square-timing``, ``fast-voxel-aim``, ``release-3.0-release-run``, ``release-3.0-ci``); no design's
verdict was open. Frozen and goal checks: frozen 7 of 7 (release 1.1), 9 of 9 (1.2) and 10 of 10
(1.3); goals 3 of 3 (1.0), 6 of 6 (1.1, 1.2), 10 of 10 (1.3), 5 of 5 (2.0, 3.0).

(lines shortened from sign-off's items)

================================ ============ ============ ============ ============ ============ ============
Figure                           ``iwate_bf`` ``_eco1``    ``_eco2``    ``_eco3``    ``_square``  ``_fast``
================================ ============ ============ ============ ============ ============ ============
clock period                     680 ps       680 ps       680 ps       680 ps       680 ps       625 ps
setup at SS                      +0.872 ps    +2.729 ps        +2.726 ps    +3.946 ps    +2.658 ps    +1.897 ps
hold at FF                       +7.666 ps    +7.750 ps        +7.811 ps    +7.888 ps    +6.410 ps    +2.012 ps
power at TT                      120.09 mW    120.69 mW        120.69 mW    120.70 mW    121.42 mW    133.07 mW
synthesized cells                85,613       86,825        86,825       87,658       87,658       87,011
================================ ============ ============ ============ ============ ============ ============

Every figure equals the one of that design's run of record (releases 1.0 to 2.0 in run 2026-12-23-release-2.0,
release 3.0 in run 2026-12-23-fast-signoff): the layouts repeat exactly from the same sources and thread count.

Own checks::

    iwate_bf_eco2 own checks: checks: 7 passed, 0 failed
    iwate_bf own checks: checks: 6 passed, 0 failed
    iwate_bf_square own checks: checks: 8 passed, 0 failed
    iwate_bf_fast own checks: checks: 8 passed, 0 failed
    iwate_bf_eco3 own checks: checks: 11 passed, 0 failed
    iwate_bf_eco1 own checks: checks: 6 passed, 0 failed

Release-input manifest
----------------------

The manifest (``eco/release-inputs.sha256``) was renewed for this run: ``make release-manifest`` read a trace of
``make final eco1 eco2 eco3 square THREADS=4`` (``strace -f -qq -e trace=open,openat,execve``) in a clean checkout
of 47d3956, and the sign-off configurations of releases 1.0 to 2.0 with what they name. It now lists 164 files
(154 before, at release 1.3's commit 03e8cc5), release 2.0's stage scripts, settings, make files and configuration
among them; the make files that every build reads (``mk/square_grade.mk``, ``tools/fast.mk``) are in it too. The
files that release 3.0 changed (``constraints/clocks.sdc``, ``constraints/interface.sdc``, ``mk/checks.mk``,
``mk/handoff.mk``, ``mk/signoff.mk``, ``mk/voxel_out.mk``, ``tools/synth.tcl``) are proved by this run on all six
designs, and ``make check-release-inputs`` passes on the checkout (164 files, 0 differ). Release 3.0's own stage
scripts (``flow/fast/``) and configuration are not in the manifest, which extends to release 2.0's inputs.

What was not run
----------------

- CI did not run on these commits in this work; it runs when they land (pending row ``release-3.0-ci``).
