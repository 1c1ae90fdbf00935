2026-12-21-eco1-signoff: run of record of release 1.1
=======================================================

``make signoff SIGNOFF_DESIGNS=iwate_bf_eco1 SIGNOFF_OPTIONS=--record SIGNOFF_CORES=7`` ran on a clean checkout
of commit fdedfc2 with an empty build folder. Make built release 1.0's layout, applied the two patches of eco/,
synthesized the patched RTL, ran the ECO stage on 8 threads and merged the GDS, then ran the whole sign-off of
``iwate_bf_eco1`` and the project's six own checks on the ECO's layout. It took about 50 minutes. The verdict was::

    SIGNOFF PASS iwate_bf_eco1: 30 passed; not applicable: antenna, levels, faults, record
    checks: 6 passed, 0 failed

The figures went into runs/signoff.csv beside those of ``iwate_bf``. The picture is
runs/pictures/2026-12-21-eco1-signoff.png. In the same hour, ``make signoff SIGNOFF_DESIGNS=iwate_bf
SIGNOFF_OPTIONS=--release`` on a clean checkout of the same commit gave
``SIGNOFF PASS iwate_bf: 30 passed; not applicable: frozen, antenna, levels, faults``, with the record check
against release 1.0's figures, and its own checks passed 6 of 6 (run 2026-12-21-release-1.1).

================================== ============================================ ===================================
Figure                             Release 1.1 (``iwate_bf_eco1``)              Release 1.0 (run 2026-12-21-signoff-3)
================================== ============================================ ===================================
setup, worst of every mode, SS     +2.7 ps, ``out_tready`` into                 +0.9 ps, the same path
                                   ``u_voxel_out.skid_data[59]``
hold, worst, FF                    +7.8 ps                                      +7.7 ps
macro paths at SS, sign-off's SPEF 64.2 ps out of the FFT store, 51.3 ps into   64.0 ps
                                   it in ``bist``
frozen                             ports, pins, pin order, outline, placement   n/a
                                   and clock tree kept; 175 removed gates and
                                   168 new sinks listed
cells added, removed, moved        1,127, 175, 0 (0 resized)                    n/a
nets rerouted                      2,010                                        n/a
placed cells                       100,619 (86,825 synthesized)                 99,667 (85,613)
SLVT share                         12.39%                                       11.78%
IR drop, worst rail                2.16%                                        2.15%
power at TT over the form phase    120.7 mW                                     120.1 mW
DRC                                0 beyond the stock rules, 330 windows        0
march, bench and both netlists     41,059 cycles                                41,059 cycles
scan                               32 chains of 426 and 427 flip-flops, shifted 32 chains of 421 and 422
                                   through the final netlist, no macro access
coverage, mutants                  98.06% and 96.83%; 30 of 30, 20 of 20        97.99% and 96.73%; 30 of 30, 20 of 20
================================== ============================================ ===================================

The goals of the change are met: 1,127 cells added against 1,350, none moved against 0, and 2,010 nets rerouted
against 3,000. The frozen check's seven items passed, its notes counting 175 placement changes and 168 clock tree
changes, each allowed by name in signoff/iwate_bf_eco1.frozen.toml.

The rtl check compared the ECO's netlist with the patched RTL and proved all compare points but 1,379 of 45,296,
which rest on 20,000 random cycles, as in release 1.0. The equiv check proved the netlist equal to the patched
synthesis.

Hand-off views
--------------

``make handoff-eco1`` and ``make handoff-check-eco1`` on the same layout (pass 12 of run 2026-12-21-eco1, built
in the working build folder) wrote every view into ``build/handoff-eco1/`` and read each back::

    handoff-check timing: PASS every port, SS setup and hold within 3.0 ps, FF hold within 2.0 ps
    handoff-check: 6 passed, 0 failed

The abstracts differ from flat timing by at most 0.86 ps (SS setup), 0.31 ps (SS hold) and 0.22 ps (FF hold).

Not run or not judged
---------------------

- The antenna check has no rules for the kit, and the faults check has no fault listed for this design.
- DRC ran on 330 of the 1,650 windows, and LVS traced metal to pins without device extraction, as for release 1.0.
- The hand-off views were built from the working build folder, not from the clean checkout; the ECO stage is the
  same script on the same inputs at the same thread count.
