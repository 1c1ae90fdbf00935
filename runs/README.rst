Runs
====

One row for each run that decided something. Timing is setup in ``func`` at SS unless a column says
otherwise, hold is the worse of SS and FF, and overflow is the global-route estimate. Cells are placed
standard cells with buffers, without taps and fill. The record of each run is the file of its name.

=========================== ============ ============= ======== ========= ========== ========== ===== ===========
Run                         Stage        Cells         WNS (ps) TNS (ps)  Hold (ps)  Overflow   DRC   Area (um2)
=========================== ============ ============= ======== ========= ========== ========== ===== ===========
2026-12-21-trial-c4         placement    111,565       -18.1    -192      -9.1       78         n/a   157,067
2026-12-21-trial-c2         placement    94,953        -34      n/r       n/r        n/r        n/a   n/r
2026-12-21-place-c2         placement    93,014        -1.1     -2.1      -10.7      369        n/a   157,068
2026-12-21-signoff-1        sign-off     98,292        +2.9     0         +11.9      1          965   156,801
2026-12-21-route-c2         final        99,855        -5.9     -5.9      +1.3       1          0     157,068
2026-12-21-signoff-2        sign-off     99,855        -7.6     -89.8     +7.0       1          998   157,068
2026-12-21-grid             final        97,621        -25.4    -1113     +6.7       1          0     156,801
2026-12-21-closure          sign-off     99,667        +0.9     0         +7.7       1          n/r   157,068
2026-12-21-signoff-3        sign-off     99,667        +0.9     0         +7.7       1          0     157,068
2026-12-21-release          sign-off     99,667        +0.9     0         +7.7       1          0     157,068
2026-12-21-handoff-2        hand-off     99,667        +0.4     0         +5.3       n/r        n/r   157,068
2026-12-21-eco1             ECO          100,619       +1.6     0         +5.0       n/a        0     157,068
2026-12-21-eco1-signoff     sign-off     100,619       +2.7     0         +7.8       n/a        0     157,068
2026-12-21-release-1.1      sign-off     100,619       +2.7     0         +7.8       n/a        0     157,068
2026-12-22-eco2             spare stage  102,899       +1.6     0         +5.0       n/a        0     157,068
2026-12-22-eco2-signoff     sign-off     102,899       +2.7     0         +7.8       n/a        0     157,068
2026-12-22-release-1.2      sign-off     102,899       +2.7     0         +7.8       n/a        0     157,068
2026-12-22-eco3             metal stage  102,899       +1.5     0         +5.0       n/a        0     157,068
2026-12-22-eco3-signoff     sign-off     102,899       +3.9     0         +7.9       n/a        0     157,068
2026-12-22-release-1.3      sign-off     102,899       +3.9     0         +7.9       n/a        0     157,068
2026-12-23-square-floorplan placement    95,355        +14.4    0         -4.7       1          n/a   145,596
2026-12-23-square-route     final        104,121       +0.5     0         +6.3       3          0     145,596
2026-12-23-square-signoff   sign-off     104,124       +2.7     0         +6.4       3          0     145,596
2026-12-23-release-2.0      sign-off     104,124       +2.7     0         +6.4       3          0     145,596
2026-12-23-fast-trial       placement    95,229        -1.7     -4.1      -4.6       4          n/a   145,596
2026-12-23-fast-route       final        105,373       +1.5     0         +1.2       1          0     145,596
2026-12-23-fast-late-wires  final        105,373       +1.5     0         +4.7       n/a        0     145,596
2026-12-23-fast-signoff     sign-off     105,373       +1.9     0         +2.0       1          n/r   145,596
2026-12-23-release-3.0      sign-off     105,373       +1.9     0         +2.0       1          n/r   145,596
=========================== ============ ============= ======== ========= ========== ========== ===== ===========

n/a: the stage has no such figure yet, or, for the ECO, no global route of the whole. n/r: not recorded for that run. The sign-off row's timing is
sign-off's own, extracted, and its DRC count is the kit deck's markers in the sampled windows; the other
rows give the flow's estimates and the router's violations, the hand-off row those of its standalone SDC
with the flow's extraction. The ECO rows are release 1.1 (``iwate_bf_eco1``); the release-1.1 row gives the
ECO's release run, and the record of that run gives release 1.0's beside it. The eco2 rows are release 1.2
(``iwate_bf_eco2``), whose spare stage routes only its tie nets, in a scratch session; the release-1.2 row gives
release 1.2's release run, and its record gives releases 1.0 and 1.1 beside it. The eco3 rows are release 1.3
(``iwate_bf_eco3``), whose metal stage routes only its 19 changed nets, in a scratch session; the release-1.3 row gives the release run
of all four designs from one commit, and its record gives releases 1.0 to 1.2 beside it. The square rows are
release 2.0 (``iwate_bf_square``), laid out afresh in its own outline; its route row gives the flow's own timer at
the final stage, and the record of that run gives the builds that led there. The release-2.0 row gives the release run of all five designs from one commit, and
its record gives releases 1.0 to 1.3 beside the derivative. The fast rows are release 3.0 (``iwate_bf_fast``) at 625 ps;
the trial's row is release 1.3's sources unchanged, placed, and its record follows the same build through the tree
and routing; the route row is the grade's sources with the fifth patch at the final stage, in the flow's own timer, and
its record gives the builds that led there; the late-wires row is the final stage after the grade's second post-route stage, in the flow's own timer, with no global route of the whole; the sign-off row is the third run of record, which passed (its record gives the two before it, which failed); the release-3.0 row gives the release run of all six designs from one commit, and its record gives releases 1.0 to 2.0 beside the grade. Area is the core.

Runs of the project's own checks measure no layout, so they have a record and no row: 2026-12-21-voxel-out
(unit bench and proof of the voxel output stage), 2026-12-23-fast-retiming (the grade's fifth RTL patch, its unit
tests and synthesis), 2026-12-21-exceptions (the exception report read from the
constraints, on the release layout) and 2026-12-24-form-probe (start of the form phase, first-line latency and
status snapshot age, in simulation).
