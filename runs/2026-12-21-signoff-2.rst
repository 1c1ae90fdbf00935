2026-12-21-signoff-2: second whole sign-off run
===============================================

``signoff run signoff/iwate_bf.toml -j 8 --record`` on a snapshot of the layout of
2026-12-21-route-c2, made by the flow of commit 49fb423 (ports buffered, the register-domain reset
kept as one net in synthesis, the shift-mode reset bounds), with the configuration's new crossing and
``[[allow]]`` entries. It took 48 minutes on 8 cores. The verdict was SIGNOFF FAIL: 20 checks passed,
7 failed (4 of them on stale pending rows of items that now pass), and crossings, drc and constrained
were open on their pending rows. The run wrote its figures to runs/signoff.csv.

Against 2026-12-21-signoff-1:

============================ ================================ ================================
Check                        signoff-1                        signoff-2
============================ ================================ ================================
structure                    latch and unread inputs unlisted pass (the stale pending rows
                                                              failed)
electrical                   27 ports without a buffer        pass
crossings                    487 unlisted                     261 unlisted, all from reg_rst_n
slack, func and bist SS      +2.9 ps                          -7.6 ps, 67 endpoints, -89.8 ps
ir, VDD and VSS              2.50%, 2.99%                     3.008%, below 3% on VSS
sdc                          pass                             reg_rst_n held to its 2.5 ns budget
exceptions, constrained      comment, port_hold               port_hold
drc                          965 markers                      998 markers (816 M6.W.2, 182 V7.M7.EN.1)
hold                         +11.9 ps                         +7.0 ps
power                        120.1 mW                         124.2 mW
============================ ================================ ================================

The worst setup path runs from ``out_tready`` into ``u_voxel_out.read_pointer[1]``: the port budget
leaves about 220 ps inside the block, and the pop logic behind the port takes more than that at SS
once both clock paths carry their derates. The flow's own estimate of the same path moved between
+0.7 and -34 ps with small changes to the clock tree. The fix belongs in the RTL (fewer levels from
``out_tready`` to the pointer), with this report as its reason.

Keeping ``reg_rst`` as one net did not take the raw ``reg_rst_n`` off the ``reg_clk`` registers: the
synthesized bypass still carries a redundant term of the pin, and it now reached ``reg_ack`` past
the case analysis on ``test_mode``, which held the port to its 2.5 ns budget (sdc) and failed
port_hold. The next commits drop the kept net and return the reset pins to tester inputs in shift
mode; sign-off's early check on the routed layout of that flow passes sdc, constrained and
exceptions. The crossing stays open until the bypass is built from instantiated cells.

The drop on VDD rose above the limit by 0.008 points with the port buffers and the denser repair;
the grid needs more margin.
