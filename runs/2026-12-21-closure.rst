2026-12-21-closure: crossings, output stage, hold and constraints
=================================================================

Sign-off's crossings, slack, clocks and electrical checks ran with ``--only`` on three snapshots of the
final layout, each on 4 cores with its own output folder. The supply grid was judged in its own run
(2026-12-21-grid). Each snapshot was built by ``make final`` on 8 threads from the commit named below.

========== ========================================================================== =========================
Snapshot   Flow                                                                       Checks
========== ========================================================================== =========================
a          reset bypass from library cells (83bb543), old output stage                crossings
b          skid register in the voxel output stage (db0b5fc), old grid                slack, clocks, electrical
c          new grid (38b3b87), shift reset exception and ECO hold buffers (fe32886)   slack, clocks, electrical,
                                                                                      sdc, constrained,
                                                                                      exceptions
========== ========================================================================== =========================

Crossings
---------

In run 2026-12-21-signoff-2, 261 crossings from ``reg_rst_n`` reached ``reg_clk`` registers past the
synchronizer. Synthesis had merged the test-mode multiplexer of ``bf_reset_sync`` into the logic that reads the
reset. The bypass of both synchronizers is now two ``AO22x1`` cells instantiated in the RTL, which synthesis
keeps, so the raw pin reaches only the first stage and the bypass cells. On snapshot a the check found every
crossing listed::

    FAIL  crossings    11 of 13 items passed, 159 s
            fail pending/unlisted/func: nothing fails under the pending row iwate_bf:crossings:unlisted/func: remove the row
            fail pending/unlisted/bist: nothing fails under the pending row iwate_bf:crossings:unlisted/bist: remove the row

The two rows were removed. The four-state reset check (``make check-x-reset``) passes with the cells, whose
model for the project's own simulations is ``tb/cells/ao22_model.sv``.

Voxel output stage
------------------

In signoff-2, ``out_tready`` reached the read pointer of the voxel buffer through the occupancy compare and the
pointer increment, and missed setup by 7.6 ps. A first restructure with a one-hot pointer and a thermometer count
gave -27.3 ps in the flow after routing, because synthesis still put ``out_tready`` five gates deep. The stage now
ends in the output registers and one skid register. The buffer pops whenever the skid register is free, so the
pointers and the count never see ``out_tready``, which reaches only the load enables of the output and skid
registers. The critical path of snapshot c at SS, as OpenROAD's timer reports it from the DEF with sign-off's
parasitics (``out_tready`` to a skid register)::

    440.0  787.7 ^ input external delay
      5.6  793.3 ^ out_tready (in)
     20.1  813.4 ^ input13252/Y (BUFx12f_ASAP7_75t_SL)
     10.0  823.4 v remap15854/Y (NOR2x2_ASAP7_75t_SL)
     35.3  858.6 v _097117_/Y (AND2x6_ASAP7_75t_SL)
     29.1  887.7 v rebuffer10247/Y (BUFx12f_ASAP7_75t_SL)
     15.7  903.4 ^ _147018_/Y (OAI22x1_ASAP7_75t_SL)
                      965.0 ^ u_voxel_out.skid_data[59]$_DFFE_PP_/CLK
                      -20.0   clock uncertainty
                      -36.8   library setup time
                        4.7   slack (MET)

Sign-off's own timer gives the same path +0.9 ps. The logic from the port takes 116 ps. The rest of the budget
goes to the clock: the register is clocked 63 ps before the reference register of the port budget, of which the
5% derates on the two clock paths take about 32 ps and the flow's 15 ps advance of the input registers most of
the rest. The aim of 20 ps on every voxel port path is missed on this path (sign-off gave +7.6 ps on snapshot b,
before the grid change). A trial that
clocked the registers behind ``out_tready`` 10 ps after the mean instead raised the flow's setup estimate by
3.8 ps and lowered its hold at FF by 2.0 ps to +2.5 ps, so it was not kept: the same registers' short paths
from the port, whose minimum delay is 0, bound how late they can be clocked.

Hold
----

Snapshot b failed hold in two places, which snapshot c passes:

======================================================= ============ ============
Path                                                    b            c
======================================================= ============ ============
``out_tready`` to ``line_sent_pulse``, func and bist FF -2.8 ps      +7.7 ps
                                                                     (worst FF)
``rst_n`` to ``u_rst_sync.stage1/D``, shift SS, TT, FF  -13.4, -9.3, excepted
                                                        -8.9 ps
======================================================= ============ ============

The ECO stage now gives each endpoint that hold repair leaves inside its 10 ps margin a buffer at its pin, and
keeps it only where the pin's setup keeps 20 ps. In shift every flip-flop takes its scan input, so the D pins of
the synchronizers' first stages hold nothing there. Their hold from the reset pins is excepted in shift like the
42 other D pins of the ``clk`` registers that take ``reg_clk`` data. The specification's table of timing
exceptions gives every exception with its endpoint count. The flow's timer, with the layout's own extraction of
signoff-2 and the narrowed exceptions, gave these hold slacks around the lockup latch in shift:

============================================================ ========== ========== =========
Path in shift                                                SS         FF         Endpoints
============================================================ ========== ========== =========
``reg_clk`` flip-flop into ``scan_lockup_0/D``               +130.3 ps  +59.5 ps   1
``scan_lockup_0`` into the first ``clk`` flip-flop's SI      +5095 ps   +4975 ps   1
``clk`` into ``reg_clk``, no longer excepted                 +205.9 ps  +137.7 ps  270
============================================================ ========== ========== =========

Results
-------

============================== =================== =================== ===================
Figure                         signoff-2           b                   c
============================== =================== =================== ===================
setup, func and bist SS        -7.6 ps             pass                pass
``out_tready`` setup at SS     -7.6 ps             +7.6 ps             +0.9 ps
hold, func and bist FF         +7.0 ps             -2.8 ps             +7.7 ps
hold, shift                    pass                -13.4 ps            pass
electrical                     pass                pass                pass
crossings                      261 unlisted        (a) 0 unlisted      not run
flow after ECO, SS setup       -5.9 ps             +8.2 ps             +3.3 ps
flow after ECO, FF hold        +1.3 ps             -0.1 ps             +4.5 ps
============================== =================== =================== ===================

The flow's figures come from its own extraction with both corners loaded; the others are sign-off's. Not run on these snapshots: drc, ir, lvs,
gatesim and the other layout checks, which the whole run of record covers.

The 22 unused inputs ``reg_wdata[31:10]`` have no port buffer (``buffer_ports`` leaves an input without a load
alone); the timer lists such a port as an unconstrained endpoint. The timing report now names every input that
nothing reads, and the flow's report check fails on any other unconstrained endpoint. It was seen to do so on a
copy of a routed build with one added report that lists ``reg_wdata[31]`` as unread and two unconstrained
endpoints, ``reg_wdata[31]`` and a register pin: it failed ``flow_unconstrained`` on the register pin alone.
