2026-12-21-release: release 1.0, SIGNOFF PASS with the release bars
===================================================================

``make signoff SIGNOFF_OPTIONS=--release`` on a clean checkout of commit e258bac (the commit of run
2026-12-21-signoff-3 with its recorded figures), with an empty build folder. Sign-off does not take ``--record``
and ``--release`` together, because a release compares its figures with the record, so the run of record and
this run are two runs of the same design. The layout was rebuilt in 4 minutes on 8 threads and gave the same
figures as the run of record. The whole run took 56 minutes::

    SIGNOFF PASS iwate_bf: 30 passed; not applicable: frozen, antenna, levels, faults
    checks: 6 passed, 0 failed

The release bars held: nothing is open in the pending list, and the record check found all 22 figures within
their bounds of runs/signoff.csv. ``report.json`` of the run has ``release`` set and no check left out.

================================ ==================================
Figure                           Run 2026-12-21-release
================================ ==================================
setup, worst of every mode       +0.9 ps (func and bist SS)
hold, worst of every mode        +7.7 ps (FF)
static IR drop, VDD and VSS      1.68%, 2.15%
DRC beyond the stock rules       0
power at TT, form phase          120.1 mW
synthesized cells                85,613
macro paths at SS, extracted     64.0 ps (func and bist)
own checks                       6 of 6
================================ ==================================

An earlier attempt ran ``make signoff`` with both options on a clean checkout of 472e84b. Sign-off refused the
configuration (SIGNOFF ERROR, "CI and releases compare figures with the record"), and the project's macro path
checks then failed for want of sign-off's parasitics, as they should. That attempt decided only the order of the
two runs.
