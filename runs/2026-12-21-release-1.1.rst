2026-12-21-release-1.1: release runs of release 1.1 and release 1.0
===================================================================

Both designs were signed off with the release bars, each from a clean checkout with an empty build folder, on 7
cores each, side by side.

``make signoff SIGNOFF_DESIGNS=iwate_bf_eco1 SIGNOFF_OPTIONS=--release SIGNOFF_CORES=7`` on commit 0852433, which
holds the figures of the ECO's run of record (run 2026-12-21-eco1-signoff), built both layouts and signed off
release 1.1::

    SIGNOFF PASS iwate_bf_eco1: 31 passed; not applicable: antenna, levels, faults
    checks: 6 passed, 0 failed

``make signoff SIGNOFF_DESIGNS=iwate_bf SIGNOFF_OPTIONS=--release SIGNOFF_CORES=7`` on commit fdedfc2 signed off
release 1.0 again, with the record check against its figures of run 2026-12-21-signoff-3::

    SIGNOFF PASS iwate_bf: 30 passed; not applicable: frozen, antenna, levels, faults
    checks: 6 passed, 0 failed

Commit 0852433 differs from fdedfc2 only in the ECO's rows of runs/signoff.csv and in the picture, which
release 1.0's sign-off does not read except for its own rows.

The record check passed 22 of 22 items, so every main figure of release 1.1 lies within 2% of its run of record,
and the frozen check passed 7 of 7. The ECO run took about 50 minutes; the sign-off's checks run side by side, and DRC and the mutants
ended last, 40 and 36 minutes into it. The own checks gave the same figures as in the run of record: macro paths 64.2 ps
(``bist`` 51.3 ps), 32 chains of 426 and 427 shifted, SLVT 12.39%.

Nothing was skipped beyond what sign-off reports as not applicable: the kit has no antenna rules, no macro is a
hardened block, and no fault is listed for either design.
