2026-12-21-handoff-2: the FF abstract against flat timing, and the hand-off checks on damaged views
===================================================================================================

``make handoff``, ``make handoff-check`` and ``make handoff-check-selftest`` ran on 4 threads at commit 4256a93,
on a copy of release 1.0's final stage (the same ``inputs.sha``), so no layout stage ran. The views took 42 s,
the checks 53 s and the self-test 35 s, each session under 1.9 GB. Every view is byte for byte that of run
2026-12-21-handoff, except that the GDS differs in the dates of its library and cell records::

    handoff-check gds: PASS iwate_bf 498.15 x 322.38 um, 1508395 instances, 296 cells
    handoff-check lef: PASS (1 sessions)
    handoff-check netlist: PASS (2 sessions)
    handoff-check spef: PASS (2 sessions)
    handoff-check timing: PASS every port, SS setup and hold within 3.0 ps, FF hold within 2.0 ps, table in build/handoff-work/port_timing.txt
    func: slow setup_wns_ps 0.4 setup_tns_ps 0.0 hold_wns_ps 20.6 hold_tns_ps 0.0; fast setup_wns_ps 88.7 setup_tns_ps 0.0 hold_wns_ps 5.3 hold_tns_ps 0.0; 305 ports alike
    handoff-check sdc: PASS 3 modes read clean with the project's slacks
    handoff-check: 6 passed, 0 failed

The FF abstract
---------------

The parent closes hold on the FF abstract, but only the SS abstract had been compared with flat timing, and on
the stream ports alone. The timing check now loads one corner in each session, the flat side with that
corner's libraries and SPEF, and takes the register ports too. Setup and hold are compared at SS and hold at
FF. As before, both sides drop the reference pins and driving cells of the port budgets, so the slacks count
from the clock at the pin and are not the block's port slacks. Each difference is the abstract's worst slack
less the flat one, the largest in its group.

============ ===== ========= ====== ========= ====== ========= ======
Ports        Count SS setup  Diff.  SS hold   Diff.  FF hold   Diff.
                   flat (ps) (ps)   flat (ps) (ps)   flat (ps) (ps)
============ ===== ========= ====== ========= ====== ========= ======
in_tdata     64    451.70    0.00   -209.25   0.00   -165.87   0.00
in_tlast     1     504.88    0.00   -199.76   0.00   -164.44   0.00
in_tready    1     -210.11   -0.26  512.40    -0.17  313.91    -0.22
in_tuser     11    469.98    0.00   -215.96   0.00   -170.65   0.00
in_tvalid    1     478.93    0.00   -200.31   0.00   -158.17   0.00
out_tdata    64    -250.66   -0.58  383.77    -0.08  243.77    -0.13
out_tlast    1     -253.62   -0.52  398.74    -0.07  251.58    -0.11
out_tready   1     346.43    0.00   -271.12   0.00   -195.38   0.00
out_tuser    9     -248.72   -0.56  389.28    -0.09  246.39    -0.10
out_tvalid   1     -252.07   -0.52  391.91    -0.04  249.25    -0.11
reg_ack      1     1952.58   -0.62  341.51    -0.31  187.00    -0.07
reg_addr     16    1717.18   -0.29  33.71     0.00   -4.30     0.00
reg_rdata    32    1936.26   -0.68  280.26    -0.22  158.42    -0.16
reg_req      1     2046.08   0.00   -52.03    0.00   -53.32    0.00
reg_wdata    10    2185.39   -0.01  -55.42    -0.26  -53.02    -0.07
reg_we       1     2090.64   0.00   8.55      0.00   -22.09    0.00
============ ===== ========= ====== ========= ====== ========= ======

The worst difference is -0.68 ps at SS (``reg_rdata`` setup) and -0.22 ps in hold at FF (``in_tready``), so
the abstracts are slightly pessimistic wherever they differ. ``reg_wdata[31:10]`` have no path on either side.

Damaged views
-------------

The self-test gives each check one damaged view. The GDS, LEF, netlist and SDC damages passed the checks of
commit 8dc6a97, which led to the changes below the table.

======= ================================================== ================== ===============================
Check   Damage                                             Before             After
======= ================================================== ================== ===============================
gds     ``BUFx2_ASAP7_75t_R`` placed but not defined       PASS               FAIL, cell not defined
lef     ``in_tdata[5]`` moved 0.96 um along the west edge  PASS               FAIL, pin off the layout's pin
netlist the input buffer of ``in_tdata[5]`` on             PASS               FAIL, connection differs from
        ``in_tdata[6]``                                                       the layout database
spef    FF parasitics of ``in_tdata[5]`` dropped           FAIL               FAIL, loads without parasitics
timing  FF hold check of ``in_tdata[5]`` 10 ps later       not compared       FAIL, 10 ps against 2 ps
sdc     ``func`` file without the load of ``out_tdata[3]`` PASS, same worst   FAIL, port slack differs
                                                           and total slack
======= ================================================== ================== ===============================

The GDS check now requires every placed cell to be defined and to hold shapes, the fakerams apart. The LEF
check compares each signal pin with the PINS of the stage's DEF. The netlist check compares every signal
connection of both netlists with a list written from the stage's database. The SDC check also compares the
worst setup and hold slack of each of the 305 ports. The self-test printed::

    handoff-check-selftest-gds: PASS bad input refused: BUFx2_ASAP7_75t_R is placed but not defined
    handoff-check-selftest-lef: PASS bad input refused: build/handoff-selftest/lef/check_lef.log: FAIL: in_tdata[5] at {M4 0.000 102.960 0.084 102.984}, the layout at {M4 0.000 103.920 0.084 103.944}
    handoff-check-selftest-netlist: PASS bad input refused: build/handoff-selftest/netlist/check_netlist.log: FAIL: input13230/A is on in_tdata[6], in the layout on in_tdata[5]
    handoff-check-selftest-spef: PASS bad input refused: build/handoff-selftest/spef/check_spef_FF.log: FAIL: in_tdata[5] has loads and no parasitics
    handoff-check-selftest-timing: PASS bad input refused: FF in_tdata[5] hold: flat -152.19 ps, abstract -162.19 ps
    handoff-check-selftest-sdc: PASS bad input refused: func: port slack differs (1 of 305): out_tdata[3] setup/hold 82.65/10.55, project 53.75/22.97 ps
    handoff-check-selftest: 6 passed, 0 failed

With ``HANDOFF_TIMING_LIMIT_FF=20`` the timing check passed the shifted abstract, and the self-test failed as it
should::

    handoff-check-selftest-timing: FAIL expected FAIL, the check gave PASS (exit 0): every port, SS setup and hold within 3.0 ps, FF hold within 20.0 ps, table in build/handoff-selftest/timing/port_timing.txt

Second layout
-------------

``make handoff-eco1`` and ``make handoff-check-eco1`` failed, because ``build/eco1/final/`` does not exist
yet::

    make[1]: *** No rule to make target 'build/eco1/final/iwate_bf.def', needed by 'build/handoff-eco1/iwate_bf.gds'.  Stop.
    handoff-check: 0 passed, 6 failed

The stage and output folders were tried instead on a stand-in stage folder that linked release 1.0's final
database, DEF and GDS. ``make handoff`` and ``make handoff-check`` with ``HANDOFF_STAGE``, ``HANDOFF_DIR`` and
``HANDOFF_WORK`` set to it gave 6 of 6 passed and the same views, the scan chain description differing only in
the database path of its first line, and left every file of ``build/handoff/`` and ``build/handoff-work/``
untouched. A first try read release 1.0's netlist in the second layout's checks, because the netlist
under check was exported to the sub-make; it is now passed to each session instead.

Not checked: the ECO layout itself, the abstracts at other loads and input slews than the constraints' own,
FF setup, and the scan, reset and test ports. The integration notes list what the checks leave open.
