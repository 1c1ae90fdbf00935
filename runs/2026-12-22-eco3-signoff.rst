2026-12-22-eco3-signoff: run of record of release 1.3
=====================================================

``make signoff SIGNOFF_DESIGNS="iwate_bf_eco2 iwate_bf_eco3" SIGNOFF_ECO3_OPTIONS=--record`` on a clean checkout
of 9256100 with an empty build folder built every layout and gave::

    SIGNOFF PASS iwate_bf_eco3: 29 passed; not applicable: lock, antenna, levels, faults, record
    setup_slack_ns=0.003946 hold_slack_ns=0.007888 power_mw=120.7 timed_endpoints=94727

The recorded figures are release 1.3's rows of runs/signoff.csv (commit 3d3be1d). The lock check was not
applicable because the checkout had no source of the locked limits beside it, and the record check is not
applicable in the run that writes the record.

What did not run here
---------------------

The sign-off of ``iwate_bf_eco2`` in the same run, side by side with that of ``iwate_bf_eco3``, was killed by the
kernel for lack of memory (a CI run had been started beside the two sign-offs). The own checks phase then
started, and release 1.3's own checks failed, since the per-endpoint slack comparison found no release 1.2
reports; the cause was not read further. The own checks of release 1.3 were therefore not passed in this run. They
ran in the release run of 03e8cc5 (run 2026-12-22-release-1.3), whose design sources, scripts, constraints and
sign-off configuration are those of 9256100: between the two commits only run records, release 1.3's rows of
runs/signoff.csv and the lane scheduling of ``make signoff`` changed. That run's sign-off of ``iwate_bf_eco3`` gave
the same figures, and its record check passed against this run's rows.

CI: ``.ci/run`` in a fresh clone of 9256100 with an empty HOME passed 23 of 23 steps.
