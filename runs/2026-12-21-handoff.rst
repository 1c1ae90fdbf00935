2026-12-21-handoff: hand-off views of the signed-off layout
===========================================================

``make handoff`` and ``make handoff-check`` ran on 4 threads in the checkout and build folder of run
2026-12-21-signoff-3 (commit 472e84b), after that run, so the views are those of the signed-off database. The
views took 44 seconds and the checks 40 seconds, each session under about 2 GB::

    handoff-check gds: PASS iwate_bf 498.15 x 322.38 um, 1508395 instances, 296 cells
    handoff-check lef: PASS (1 sessions)
    handoff-check netlist: PASS (2 sessions)
    handoff-check spef: PASS (2 sessions)
    handoff-check timing: PASS every stream port within 3.0 ps, table in build/handoff-work/port_timing.txt
    handoff-check sdc: PASS 3 modes read clean with the project's slacks
    handoff-check: 6 passed, 0 failed

========================== ============ ==========================================================
View                       Size         Note
========================== ============ ==========================================================
``iwate_bf.gds``           148 MB       the merged, filled layout of the final stage
``iwate_bf.lef``           63 kB        outline, 307 pins, obstructions on M1 to M7, VDD and VSS
                                        each on 102 strap pins on M8 and M9
``iwate_bf_SS.lib``,       0.8 MB each  ``func`` timing abstracts, one session a corner
``iwate_bf_FF.lib``
``iwate_bf.v``,            12 MB, 22 MB the final netlist without and with the physical cells
``iwate_bf_physical.v``
``iwate_bf_SS.spef``,      140 MB each  extracted from the final database with the kit's rules,
``iwate_bf_FF.spef``                    which hold one model
``iwate_bf_func.sdc``,     3.6, 3.6,    standalone constraints of each mode
``iwate_bf_bist.sdc``,     0.16 MB
``iwate_bf_shift.sdc``
``iwate_bf_chains.txt``    1.2 MB       the 32 chains in shift order with polarity, too large to
                                        commit, so it is built only
========================== ============ ==========================================================

The abstract and the flat design, at SS, on the stream ports. Both sides drop the reference pins and driving
cells of the port budgets, because a parent sees no register of the block, so the slacks count from the clock
at the port and compare the two models only; the block's port timing is sign-off's (run 2026-12-21-signoff-3).

============ ====== ===== ============== ================== ===============
Ports        Check  Ports Flat worst     Abstract worst     Largest
                          (ps)           (ps)               difference (ps)
============ ====== ===== ============== ================== ===============
in_tdata     setup  64    451.70         451.70             0.00
in_tdata     hold   64    -209.25        -209.25            0.00
in_tuser     setup  11    469.98         469.98             0.00
in_tvalid    setup  1     478.93         478.93             0.00
in_tlast     setup  1     504.88         504.88             0.00
in_tready    setup  1     -210.11        -210.37            0.26
in_tready    hold   1     512.40         512.23             0.17
out_tready   setup  1     346.43         346.43             0.00
out_tready   hold   1     -271.12        -271.12            0.00
out_tdata    setup  64    -250.66        -251.22            0.58
out_tdata    hold   64    383.77         383.69             0.08
out_tuser    setup  9     -248.72        -249.28            0.56
out_tvalid   setup  1     -252.07        -252.59            0.52
out_tlast    setup  1     -253.62        -254.14            0.52
============ ====== ===== ============== ================== ===============

Every port agrees within 0.6 ps (limit 3 ps). The FF abstract was written but not compared with flat timing.

Each standalone SDC, read with the final netlist in a fresh session, gave the slacks of the project's
constraints at both corners (``func`` and ``bist``: setup +0.4 ps at SS and hold +5.3 ps at FF; ``shift``: hold
+5.1 ps at FF, all with the flow's extraction).

Before this run, on an earlier layout, each check was seen to fail once on a broken view given through its
``CHECK_*`` variable: the abstract with the pin ``in_tdata[5]`` removed, the GDS cut off at 50 MB, the FF
abstract in place of the SS one (up to 43 ps off), the ``func`` SDC without ``reg_clk``, parasitics of another
layout, and the netlist with physical cells in place of the plain one. No make target repeats these.
