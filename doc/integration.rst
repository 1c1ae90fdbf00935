iwate-bf integration notes
==========================

``iwate_bf`` is delivered as one hard block on ASAP7. It is flat, holds its 40 SRAM macros and its own clock
trees, and is fed through supply bumps on its M9 straps. The parent places it whole, drives its two clocks and
two resets, meets the port budgets below and ties off the test pins. The ports, records, registers and
protocols are those of the interface description, and the function, floorplan and budgets are derived in the
specification.

Release 3.0
-----------

Release 3.0 (``iwate_bf_fast``) is the 1.6 GHz speed grade of release 2.0. Its die, pins, layers, supply mesh,
bumps and keep-outs are those of release 2.0 below (381.942 um by 389.88 um in the same slot), and so are its
ports, registers, ID (0x1BF00202), resets, BIST and test pins. What changes for the parent:

============================== ================================== ==========================================
Item                           Release 3.0                        Release 2.0
============================== ================================== ==========================================
``clk``                        625 ps (1.6 GHz), SS 0.63 V 100 C  680 ps (1.47 GHz)
``reg_clk``, shift clock       5 ns, 10 ns                        the same
uncertainty, OCV               20 ps setup, 8 ps hold, 5%         the same
input stream budget            270 ps input and output delay      the same
voxel stream budget            440 ps input and output delay,     the same, 240 ps inside
                               185 ps left inside the block
register port budget           2.5 ns each way on 5 ns            the same
minimum delays                 0 ps on every port                 the same
============================== ================================== ==========================================

The budgets count from the mean clock arrival at the block's registers, as before, and the parent must keep every
one of them: the voxel stream's ``out_tready`` input has no margin to lend (inside the block its paths keep +1.897 ps of
setup at SS and +2.012 ps of hold at FF at sign-off, run 2026-12-23-fast-signoff, third run). The line period is 8,192 cycles at C = 2 and the line latency
in cycles is unchanged (interface description, Voxel stream), so both are 8% shorter in time.

Power: the form-phase power at TT is 133.07 mW against release 2.0's 121.42 mW (an estimate on the macros' stated
figures), and sign-off's static IR check passed at the raised macro powers of 1.96 and 0.77 mW (run
2026-12-23-fast-signoff, third run). The grade's run of record gave SIGNOFF PASS on 73f6f86.

``make handoff-fast`` builds the grade's views into ``build/handoff-fast/`` (GDS, LEF, Liberty abstracts at SS and FF
written one corner a session, both netlists, SPEF at SS and FF, the SDC of the three modes from the grade's own
constraints, the scan chain description and the spare list of its 86 clusters). ``make handoff-check-fast`` read
them back and passed 7 of 7 checks, the abstracts' timing among them: every port's setup and hold in the abstracts
is within 0.99 ps of flat timing at SS and FF (the largest, ``reg_ack`` setup at SS; the check allows 3 ps at SS
and 2 ps at FF), and release 2.0's ``reg_addr`` hold error does not occur in the grade's netlist. ``make
handoff-check-selftest-fast`` saw each of the 7 checks fail once on a damaged view (a build of 73f6f86 at 8 threads in
the working tree, the commit of the run of record; the views were not made from that run's own build folder). ``make equiv-fast`` proved the hand-off's routed netlist equivalent to the grade's patched RTL on
the same build.

Release 2.0
-----------

Release 2.0 (``iwate_bf_square``) is the block in a square slot, for a chip floorplan that stacks the slices in two
columns. The die of ``iwate_bf_square`` is 381.942 um wide and 389.88 um high (148,912 um2), inside the slot of 390 um by
390 um, and the core lies 2.16 um inside it on every side. The layers, pin shapes, supply mesh and keep-outs are
those of the earlier releases.

=========== ====== ==================================================================== ======================
Edge        Layer  Ports                                                                Span
=========== ====== ==================================================================== ======================
west        M4     ``in_tvalid``, ``in_tready``, ``in_tdata``, ``in_tlast``,            y = 198.6 to 216.9 um
                   ``in_tuser``
east        M4     ``out_tvalid``, ``out_tready``, ``out_tdata``, ``out_tlast``,        y = 182.7 to 189.9 um
                   ``out_tuser``
south       M5     ``clk``                                                              x = 190.96 um
south       M5     the register port, ``reg_clk``, ``rst_n``, ``reg_rst_n``,            x = 209.7 to 238.6 um
                   ``scan_en``, ``test_mode``
south       M5     ``scan_in``, ``scan_out``, the unread ``reg_wdata[31:10]``           x = 0.7 to 381.2 um
=========== ====== ==================================================================== ======================

The stream pins lie in the middle band between the two macro rows, and the voxel output and skid registers stand
at the east pins, as in release 1.0. The LEF of the hand-off gives every pin.

The supply is fed at bump sites on the 50 um pitch over the new die, as in the earlier releases: each rail's bumps
50 um apart, the two rails offset by half of that, 128 feed points on the M9 straps for VDD and 98 for VSS. The
supply sources of the sign-off configuration list them (``signoff/iwate_bf_square.sources.toml``).

``make handoff-square`` builds the views of the layout into ``build/handoff-square/``: GDS, LEF, the Liberty
abstracts at SS and FF (one session per corner), both netlists, SPEF at SS and FF, the SDC of each mode, the scan
chain description and the spare list. ``make handoff-check-square`` reads them back, and
``make handoff-check-selftest-square`` damages each view once. The spare list has the columns of release 1.2's
list, with the 86 clusters of this layout.

The abstracts of release 2.0 read hold on ``reg_addr[5]`` to ``reg_addr[7]`` up to 5.72 ps below flat timing at SS
and up to 2.45 ps below at FF, on hold slacks of 60 to 220 ps; every other port is within 1.2 ps. The error is on
the safe side for a parent, but ``make handoff-check-square`` fails on it, and it stands as an open item of the
hand-off (runs 2026-12-23-square-signoff and 2026-12-23-release-2.0). The block's sign-off and own checks on the
same layout are those of run 2026-12-23-square-signoff, repeated beside releases 1.0 to 1.3 in the release run
2026-12-23-release-2.0.

Releases
--------

Release 2.0 (``iwate_bf_square``) is the same slice in a square slot, laid out afresh from release 1.3's RTL for a
chip floorplan that stacks the slices in two columns. Its function, registers, ID (0x1BF00202), ports, port
budgets, clocks, resets, BIST and test pins are those of release 1.3, and the pin sides are those of release 1.0.
Only the outline, the pin positions, the bumps, the scan chains and the spare list differ, as given in Release 2.0
above. The test program tells the two layouts apart by the chip that holds them, not by a register.

Release 1.3 (``iwate_bf_eco3``) is release 1.2 with one fix made in the metal and via layers alone. STATUS bit 10
reads ``bist_failed``, the valid bit of the first-failure record, and ID reads revision 2 (0x1BF00202 at C = 2),
so software can tell the metal revision apart. The interface description gives both and the go or no-go rule of
the production test. Eight spares of clusters 43 and 44 take the change, and the cells, fill, ports, pins, outline,
supply grid, clock trees and scan chains are those of release 1.2. Its mask set is the twelve layers from V1 to M7 (M2
to M7 and V1 to V6), and every layer below M1, M1 itself, V7, M8, V8 and M9 are those of release 1.2, so release 1.3
is made on wafers of release 1.2. The specification (Metal change of release 1.3) gives the mapping onto spares. The figures of the
stage are in its run record (2026-12-22-eco3), those of its sign-off in run 2026-12-22-eco3-signoff, and its own
checks, comparisons with release 1.2 and hand-off views in the release run (2026-12-22-release-1.3).

Release 1.2 (``iwate_bf_eco2``) is release 1.1 with clusters of spare cells placed in its final layout, so that a
fix found after tape-out can be made in metal alone. Its function, RTL, registers and ID are those of release 1.1,
and the ports, pins, outline, supply grid, clock trees and scan chains are unchanged. The spares are tied low,
their outputs are open, and they take no part in operation or test until a metal change uses them (Spare cells
below). The specification (Spare cells) gives the set, the cluster sites and the budgets. The figures of the stage
are in its run record (2026-12-22-eco2) and those of its sign-off in run 2026-12-22-eco2-signoff.

Release 1.1 adds one register to release 1.0, BIST_FIRST_FAIL at 0x004C, which records the first failing read of
a memory BIST run, and sets the revision in bits [11:8] of ID to 1. The interface description gives both
(Register port, Memory BIST results). The ports, the port budgets and the BIST length are unchanged.

The change is made as a functional ECO on the final layout of release 1.0. The cones of the 168 new registers
(146 on ``clk`` and 22 on ``reg_clk``) and of the 32 read-data registers are added and 175 dead gates removed. The
new cells are legalized with every released cell locked, the new flip-flops join the nearest leaves of the
existing clock trees, and the changed nets are routed again. The 22 ``reg_clk`` copies of the record go at the
head of scan chain 0, ahead of its lockup latch, and the chains are rebalanced to 426 or 427 flip-flops. The
outline, pins, supply grid, bump sites and clock trees are those of release 1.0, so these notes hold for every
release except where a release is named. The figures of the change are in the run records of the ECO
(2026-12-21-eco1) and of its sign-off (2026-12-21-eco1-signoff).

Hand-off views
--------------

``make handoff`` builds every view of the finished layout into ``build/handoff/``.

====================== ================= =================================================================
View                   Files             Content
====================== ================= =================================================================
GDS                    one               the merged layout, with empty fakeram cells because the kit has
                                         no layout for them
LEF                    one               outline, pins and obstructions
Liberty                SS, FF            timing abstract of the ``func`` mode
netlist                two               one with the physical cells (taps, fill, decaps) for LVS, and one
                                         without them for simulation and timing
SPEF                   SS, FF            the block's parasitics, for flat timing at the parent
SDC                    func, bist, shift the constraints of each mode
scan chain description one               every chain element in shift order, as the BIST and scan pin
                                         description explains
spare list             one               every spare and tie cell with its cell, cluster and place, release
                                         1.2 only
====================== ================= =================================================================

The Liberty abstract models the ``func`` mode only, with ``scan_en`` and ``test_mode`` at 0. The ``bist``
mode runs on the same clocks and port budgets, and the block's sign-off times its internal paths. The
``shift`` mode is the tester's, and its SDC gives its budgets.

The abstracts are written in one session per corner from the functional constraints without their driving
cells, which the writer would otherwise count into every arc. Their arcs carry no on-chip derate, so the
parent applies its own. The kit's extraction rules hold one model, so the SS and FF parasitics are the same
file content, as they are in the block's sign-off. The port budgets of each standalone SDC name a reference pin
inside the block, the register nearest the mean clock arrival, which a parent that reads only the abstract
does not see.

``make handoff-check`` reads every view back once and compares it with the layout that it came from. ``make
handoff-check-selftest`` gives each check a damaged copy of its view in ``build/handoff-selftest/`` and passes
only if the check fails on it with the expected message.

======= ================================================================ ==============================================
Check   Comparison                                                       Damage that must fail it
======= ================================================================ ==============================================
gds     one top cell, of the abstract's size, and every cell that it     ``BUFx2_ASAP7_75t_R`` placed but not defined
        places defined and holding shapes, except the fakerams
lef     every signal pin on its edge and at the layout's place, supply   ``in_tdata[5]`` moved 0.96 um along its edge
        pins on M8 and M9, obstructions on M1 to M7, and the block
        placed in an empty parent with access to every pin
netlist instance counts against the layout's DEF, with and without the   the input buffer of ``in_tdata[5]`` connected
        physical cells, and every signal connection as in the layout     to ``in_tdata[6]``
        database
spef    parasitics on every net with loads, at both corners              the FF parasitics of ``in_tdata[5]`` dropped
timing  the abstract in an empty parent against flat timing, port by     the FF hold check of ``in_tdata[5]`` 10 ps
        port                                                             later
sdc     each standalone file read without messages, with the worst and   the ``func`` file without the load of
        total slack and the slack of every port that the project's       ``out_tdata[3]``
        constraints give, in each mode
spares  the spare list against the spare and tie cells of the layout,    the x of ``spare_0_nand0`` set to 999.999 um
        release 1.2 only
======= ================================================================ ==============================================

The timing check loads one corner in each session, with the flat netlist and that corner's SPEF and libraries
on one side and the abstract on the other. It compares the worst setup and hold slack of every stream and
register port at SS, and the worst hold slack at FF, where the parent closes hold on the FF abstract. The
abstract must agree with flat timing within 3 ps at SS and within 2 ps at FF, a quarter of the 8 ps hold
uncertainty. Both sides drop the reference pins and driving cells of the port budgets, so the slacks count
from the clock at the pin and compare the two models only. For release 1.0 the abstracts differ from flat
timing by at most 0.68 ps at SS and 0.22 ps in hold at FF (run 2026-12-21-handoff-2).

The views of another layout with the same top, ports and constraints are built from its stage folder into
folders of their own, for example ``make handoff HANDOFF_STAGE=build/eco1/final HANDOFF_DIR=build/handoff-eco1
HANDOFF_WORK=build/handoff-eco1-work`` and ``make handoff-check`` with the same settings. ``make handoff-eco1``
and ``make handoff-check-eco1`` do exactly that for release 1.1 and leave release 1.0's views alone. The release
1.1 views are therefore a separate set, built from ``build/eco1/final`` into ``build/handoff-eco1/``, and its
scan chain description belongs to that layout alone. All six checks passed on them, and the abstracts differ from
flat timing by at most 0.86 ps (run 2026-12-21-eco1-signoff).

Release 1.2 adds one view, the spare list, which the spare stage writes as ``build/eco2/final/spares.csv``. It is
a comma-separated file with a header line and one row for every spare and tie cell.

=============== =====================================================================================
Column          Content
=============== =====================================================================================
``instance``    instance name as in the DEF, ``spare_<c>_<function><n>``
``function``    ``dff``, ``nand``, ``nor``, ``aoi``, ``oai``, ``xor``, ``xnor``, ``inv``, ``buf`` or ``tie``
``cell``        library cell
``flavour``     threshold flavour of the cell, ``R``, ``L`` or ``SL``
``cluster``     cluster number c
``x_um``        lower-left corner of the instance in die coordinates, in um to 3 decimals
``y_um``        as ``x_um``
``orientation`` orientation of the instance as in the DEF
=============== =====================================================================================

``make handoff-eco2`` builds every view of release 1.2, the spare list among them, from ``build/eco2/final`` into
``build/handoff-eco2/``, and ``make handoff-check-eco2`` reads them back as the checks above do, with one more
check (``spares`` in the table above) that compares the spare list with the layout. The damaged-view self-test
covers the spare list too. On the layout of run 2026-12-22-eco2, ``make handoff-check-eco2`` passed 7 of 7 (the
spare list: 2,280 cells of 95 clusters listed as placed), and ``make handoff-check-selftest-eco2`` 7 of 7.

Release 1.3's spare list (``build/eco3/final/spares.csv``) has two more columns.

=============== =====================================================================================
Column          Content
=============== =====================================================================================
``release``     ``1.3`` for a spare that release 1.3 uses, empty for a free spare or a tie cell
``connections`` for a used spare, every pin that is on a net, as ``PIN=NET`` separated by spaces
=============== =====================================================================================

``make handoff-eco3`` builds every view of release 1.3 from ``build/eco3/final`` into ``build/handoff-eco3/``, and
``make handoff-check-eco3`` reads them back. Its spare check holds every used spare to its listed nets in the DEF
and every free one to its tie net with its outputs open, and ``make handoff-check-selftest-eco3`` adds a spare list
whose used spare has lost its mark to the damaged views. On the layout of the release run of 03e8cc5,
``make handoff-check-eco3`` passed 7 of 7 and ``make handoff-check-selftest-eco3`` 7 of 7 (run
2026-12-22-release-1.3).

The checks leave these open:

- The abstract is compared at the loads of the block's constraints and with no driving cell, so each arc is
  checked at one point of its tables. FF setup and the scan, reset and test ports are not compared.
- The GDS check finds missing and empty cells, not wrong shapes, since nothing compares the GDS with the
  layout database.
- The SDC check sees a lost exception only where it changes the worst or total slack or the slack of a port.
- The scan chain description is not read back.
- The self-test damages named ports and cells of this design (``in_tdata[5]``, ``out_tdata[3]``,
  ``BUFx2_ASAP7_75t_R``), and fails at the damage step on a layout without them.
- No CI step runs the hand-off checks or their self-test.

Clocks
------

Every flip-flop of the block is clocked on the rising edge.

=========== ======== ==================================================== =================================
Clock       Period   Source                                               Pin
=========== ======== ==================================================== =================================
``clk``     680 ps   the parent's core clock                              south edge, at the centre, M5
``reg_clk`` 5 ns     the clock of the register master, asynchronous to    south edge, M5
                     ``clk``
=========== ======== ==================================================== =================================

In scan shift the tester drives both clock pins at 10 ns. The jitter of the clocks that the parent delivers
must fit within the clock uncertainty of the specification's timing budgets.

The block's trees measured the following in sign-off's timing of release 1.0 (run 2026-12-21-signoff-3).
Release 1.1 keeps the trees and hangs its new flip-flops on 60 of their leaves that no clock gate drives, at
most three a leaf, with no new buffer, and sign-off's clocks check passed on it (run 2026-12-21-eco1-signoff).
Release 1.2 keeps the trees of release 1.1 as they are, since its spare flip-flops are clocked by nothing.

======================================= ========= =========
Figure                                  SS        FF
======================================= ========= =========
``clk`` mean insertion delay            327 ps    225 ps
``reg_clk`` mean insertion delay        164 ps    101 ps
``clk`` port registers from the mean    21.5 ps   18.0 ps
``reg_clk`` port registers from the     1.1 ps    2.1 ps
mean
======================================= ========= =========

The skew of the ``clk`` tree is 33.9 ps, and the worst clock slew at a register is 36.5 ps at TT.

Resets
------

============== =========== ====== ==================== =================================================
Reset          Clock       Active Shortest pulse       Clears
============== =========== ====== ==================== =================================================
``rst_n``      ``clk``     low    4 ``clk`` cycles     the core
``reg_rst_n``  ``reg_clk`` low    4 ``reg_clk`` cycles the register file and the register side of every
                                                       crossing
============== =========== ====== ==================== =================================================

The parent may assert and release either reset at any time against its clock. Each pin passes through a
two-stage synchronizer and one more register inside the block, so the release reaches the logic
synchronously, and the clock must run while the reset is asserted. The interface description gives the edges
at which each domain resets and the effect of each reset.

The two resets are independent, and either may be applied alone or released first. Commands are refused until
the crossing link is up after a reset of either side, which STATUS bit 0 (core_ready) shows.

In the ``func`` and ``bist`` constraints both pins are asynchronous inputs. The wire from each pin to the first
stage of its synchronizer is bounded to 680 ps and has no hold check.

Port timing
-----------

Every port budget counts from the mean clock arrival at the block's own rising-edge registers of that clock,
at each corner, and not from the clock pin. An input delay of 270 ps therefore lets the data reach the pin up
to 270 ps after the clock edge as it arrives, on average, at the block's registers. The budgets hold for the
parent's port registers when they are clocked at that point, one mean insertion delay after the block's clock
pin.

Every input is timed with a ``BUFx4_ASAP7_75t_R`` as its driver. The table gives the largest input and output
delays. The smallest is 0 on every budgeted port, so an input may change from the edge on, and an output holds
its value until the edge.

============= ====================================== =========== ========== =========== ============ =====
Interface     Ports                                  Clock       Modes      Input delay Output delay Load
============= ====================================== =========== ========== =========== ============ =====
input stream  ``in_tvalid``, ``in_tdata``,           ``clk``     func, bist 270 ps
              ``in_tlast``, ``in_tuser``
input stream  ``in_tready``                          ``clk``     func, bist             270 ps       4 fF
voxel stream  ``out_tready``                         ``clk``     func, bist 440 ps
voxel stream  ``out_tvalid``, ``out_tdata``,         ``clk``     func, bist             440 ps       10 fF
              ``out_tlast``, ``out_tuser``
register port ``reg_req``, ``reg_we``, ``reg_addr``, ``reg_clk`` func, bist 2.5 ns
              ``reg_wdata``
register port ``reg_ack``, ``reg_rdata``             ``reg_clk`` func, bist             2.5 ns       5 fF
scan          ``scan_in``, ``scan_out``              ``clk``     func, bist static      static       5 fF
every port    all but the clocks, ``scan_en`` and    both        shift      3 ns        3 ns         5 fF
              ``test_mode``
============= ====================================== =========== ========== =========== ============ =====

In ``shift`` the register port counts against ``reg_clk`` and every other port against ``clk``. The scan
ports carry data only in ``shift``. In the other modes their wires inside the block are bounded to one
``clk`` period, so the parent need not time them.

The block registers every stream input at the pin except ``out_tready``, which drives only the load enables
of the output registers and of one skid register behind them, and every stream output comes from a register
at the pin. ``reg_rdata`` is registered, and ``reg_ack`` comes from a register through a gate that holds it
low while the register domain is in reset. Every port that the block reads or drives has its own buffer
inside the block. The unused inputs ``reg_wdata[31:10]`` have none.

Pins
----

===== ====== =======================================================================================
Edge  Layer  Ports
===== ====== =======================================================================================
west  M4     ``in_tvalid``, ``in_tready``, ``in_tdata``, ``in_tlast``, ``in_tuser``
east  M4     ``out_tvalid``, ``out_tready``, ``out_tdata``, ``out_tlast``, ``out_tuser``
south M5     ``clk``, ``reg_clk``, ``rst_n``, ``reg_rst_n``, the register port, ``scan_en``,
             ``test_mode``, ``scan_in``, ``scan_out``
===== ====== =======================================================================================

The stream pins lie in the middle band of the floorplan, between the top of the south macros and the foot of
the north strips, each less the 2 um macro halo. ``clk`` sits at the centre of the south edge with a pin of
0.024 um by 0.4 um. The other pins are 0.084 um deep and one track wide (0.024 um), at least two tracks apart.
The LEF gives the position of every pin.

Outline and keep-outs
---------------------

The die is 498.15 um by 322.38 um (160,594 um2), and the core lies 2.16 um inside it on every side. The outline
was fixed at RTL freeze and is a setting of the floorplan. The block's cells and macros stay inside the core.

Signals and clocks use M1 to M7 across the whole block, and the supply mesh covers the core on M8 and M9.
The parent must therefore route nothing across the block on M1 to M9, and reaches it only at its pins and
bumps. Whether parent cells may abut the outline has not been checked.

Supply grid and bumps
---------------------

The mesh has VDD and VSS straps of 1.6 um on M8 and M9, alternating every 4 um, so each rail repeats every
8 um. Positions are the lower or left edges of the straps in die coordinates.

===== ========== ===================== =====================
Layer Direction  VSS straps            VDD straps
===== ========== ===================== =====================
M8    horizontal y = 2.36 + 8k um      y = 6.36 + 8k um
M9    vertical   x = 2.36 + 8k um      x = 6.36 + 8k um
===== ========== ===================== =====================

The supply is assumed to enter at bumps with 16 um pads, each rail on a 50 um pitch in both directions and the
two rails offset by half a pitch in x and in y. Every M9 strap of the rail that lies under a pad is a feed
point, at the height of the bump's centre, which gives two feed points a bump.

===== ================================================ ====== ===========
Rail  Bump centres, die coordinates                    Bumps  Feed points
===== ================================================ ====== ===========
VDD   x = 14.66 + 50i (i = 0 to 9), y = 14.66 + 50j     70     140
      (j = 0 to 6)
VSS   x = 39.66 + 50i (i = 0 to 9), y = 39.66 + 50j     60     120
      (j = 0 to 5)
===== ================================================ ====== ===========

The parent must land its bumps on these sites, or feed the same straps at the same points. Sign-off reads the
feed points from ``signoff/iwate_bf.sources.toml``, a copy of the table that the supply grid stage writes from
the core outline.

Static drop and power
---------------------

The block takes 3% of the supply voltage on each rail as its share of the chip's static drop, from the feed
points to its cells, with every macro active at the specification's stated power. The drop ahead of the bumps
must fit in the rest of the chip's budget. Run 2026-12-21-signoff-3 measured 1.68% on VDD and 2.15% on VSS, both
worst at clock buffers in the middle band.

The block draws 120.1 mW at TT over the form phase of the workload bench, 79.2 mW of it in the macros at their
stated power (run 2026-12-21-signoff-3).

Test pins in operation
----------------------

======================= ========== ===================================================================
Port                    Tie-off    Note
======================= ========== ===================================================================
``scan_en``             0          1 turns every flip-flop into a shift stage and deselects the macros
``test_mode``           0          1 bypasses both reset synchronizers
``scan_in``             0          read only while ``scan_en`` is 1
``scan_out``            open       toggles in operation, because each is the output of a functional
                                   flip-flop
``reg_wdata[31:10]``    any value  not stored, since no register field is wider than 10 bits
======================= ========== ===================================================================

The BIST and scan pin description gives the values of the test pins in each test mode. Release 1.0 has chains
of 421 and 422 flip-flops, and release 1.1 chains of 426 and 427, with the record's 22 ``reg_clk`` copies at the
head of chain 0. Release 1.2 has the chains of release 1.1, because its spare flip-flops are on no chain. Scan
patterns must be made from the scan chain description of the release that is tested.

Spare cells
-----------

Release 1.2 holds 95 clusters of 22 spares and two tie-low cells, so that every placed cell of
the block lies within 40 um of one. Every input of a spare is on its cluster's tie net, every output is open, and
the spares are do-not-touch. The spare list gives each one with its cell, flavour, cluster and place.

A fix found after tape-out changes the metal and via layers only, and leaves the cells and the base layers as they
are. It takes a spare into use this way:

1. Pick the nearest cluster with a spare of the function needed, from the spare list.
2. Cut the spare's input pins off the tie net and connect them to the logic. Inputs that the fix does not need
   stay on the tie net.
3. Connect the spare's output to its loads.
4. For a flip-flop, connect ``CLK`` to the nearest clock leaf net of its domain and ``SE`` to ``scan_en`` through
   the local scan-enable buffer net. Then stitch it into a chain between two neighbours of the same clock, with
   its ``SI`` from the previous element's ``QN`` and its ``QN`` to the next element's ``SI``.
5. Write the scan chain description again, and run the scan shift check and the sign-off on the changed layout.

Release 1.3 is the first change made this way. Its change list is mapped onto the nearest free spares by query,
and the spare list is written again with a ``release`` column (``1.3`` for a spare that release 1.3 uses) and a
``connections`` column with each used spare's pins and nets. Eight combinational spares are used, six of cluster
43 and two of cluster 44, and 2,082 spares are free. The spare checks take used spares from the list as live cells
and keep the tie rules for every free spare. In run 2026-12-22-eco3 the farthest cell from a free spare of each
combinational function lies 30.4 um (AOI22) to 33.1 um (NOR2) away, within the 40 um reach.

A leaf driven by a clock gate makes the gate's enable part of the flip-flop's next state, as the release 1.1 ECO
found, so the leaf must be one whose gating the fix means to have. ``SDFHx1`` has a ``QN`` output only, so the
chain inverts at the spare as it does at every flip-flop, and the polarity of every later element of that chain
changes. Until a spare is used it is outside the chains, and the chain lengths and the test description are those
of release 1.1. The BIST and scan pin description (Spare flip-flops) gives the scan side.

Estimates and open items
------------------------

The fakerams have a typical timing view only, so every macro figure is an estimate. Their arcs carry a 10%
derate at every corner of the block's timing, their power is their stated figure, and the static drop assumes
that figure for every macro at once.

Release 1.0 is signed off (run 2026-12-21-signoff-3), and the sign-off pending list is empty. Release 1.1 has a
sign-off configuration of its own, ``iwate_bf_eco1``, with the same limits and a frozen table that holds the
ports, pins, outline, clock tree and placement of the released cells of release 1.0. Its result comes from the
run of record of the ECO, which gave SIGNOFF PASS (run 2026-12-21-eco1-signoff). The setup of the
``out_tready`` path keeps only 0.9 ps at SS in release 1.0 and 2.7 ps in release 1.1, so the parent must hold
``out_tready`` to its 440 ps budget.

Release 1.2 has the sign-off configuration ``iwate_bf_eco2``, with the same limits. Its frozen table starts from the
final layout of release 1.1, keeps its ports, pins, pin order, outline, placement, clock tree, logic and netlist,
and names the 2,280 spare and tie cells as its only exceptions (sign-off's frozen check counts the tie nets with
their cells). Its result comes from the run of
record of release 1.2 (run 2026-12-22-eco2-signoff), which gave SIGNOFF PASS in ``func``, ``bist`` and
``shift``, and the seven own checks passed. The worst setup slack at SS is +2.726 ps, from ``out_tready`` into
``u_voxel_out.skid_data[59]``, and the worst hold slack at FF +7.811 ps, from ``out_tready`` into
``u_voxel_out.out_tvalid``, against +2.729 ps and +7.750 ps on the same paths in release 1.1. The release run is run 2026-12-22-release-1.2: with the release bars, SIGNOFF PASS for
``iwate_bf_eco2`` (31 passed, record included, own checks 7 of 7) and for ``iwate_bf`` and ``iwate_bf_eco1`` (own
checks 6 of 6 each), from clean checkouts.

Release 1.3 has the sign-off configuration ``iwate_bf_eco3``, with the same limits. Its frozen table starts from the
final layout of release 1.2 and keeps ports, pins, pin order, outline, placement, base layers and the clock tree;
logic and netlist are kept with the eight used spares and the three flip-flops whose D nets change as the only
exceptions, by name. The run of record gave SIGNOFF PASS in ``func``, ``bist`` and ``shift`` with 0 cells added,
removed, moved or resized and 19 nets rerouted (run 2026-12-22-eco3-signoff). The worst setup slack at SS is
+3.946 ps and the worst hold slack at FF +7.888 ps, on the same ``out_tready`` paths as in release 1.2, and no
released endpoint under 50 ps lost more than 0.883 ps. The release run of all four designs from one clean checkout
of 03e8cc5 is run 2026-12-22-release-1.3.
