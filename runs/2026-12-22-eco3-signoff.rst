2026-12-22-eco3-signoff: run of record of release 1.3 (incomplete)
=================================================================

``make signoff SIGNOFF_DESIGNS="iwate_bf_eco2 iwate_bf_eco3" SIGNOFF_ECO3_OPTIONS=--record`` on a clean checkout
of 9256100 with an empty build folder built every layout and gave::

    SIGNOFF PASS iwate_bf_eco3: 29 passed; not applicable: lock, antenna, levels, faults, record
    setup_slack_ns=0.003946 hold_slack_ns=0.007888 power_mw=120.7 timed_endpoints=94727

The recorded figures are release 1.3's rows of runs/signoff.csv. The sign-off of ``iwate_bf_eco2`` in the same
run was killed by the kernel for lack of memory (a CI run was started beside the two sign-offs), so the own checks
of release 1.3 (``make checks-eco3``, with the per-endpoint slack comparison that reads release 1.2's sign-off
reports) did not run in this run. They are open, as is the release run of all four designs.

CI: ``.ci/run`` in a fresh clone of 9256100 with an empty HOME passed 23 of 23 steps.
