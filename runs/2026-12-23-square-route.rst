2026-12-23-square-route: closing the voxel port paths of the square layout
===========================================================================

The first build of ``iwate_bf_square`` (run 2026-12-23-square-floorplan) routed clean and missed setup at SS by
10.6 ps in the flow, on every path from ``out_tready`` into the voxel output stage. These paths have 240 ps between
the port's input delay of 440 ps and the clock edge, and release 1.0 met them by 0.9 ps. Each build below is
``make square`` from synthesis on 8 threads (4 in the trial folders, which gave the same figures as 8 where both
were run), judged by the flow's own timer at the final stage and, where named, by sign-off's slack check
(``signoff run signoff/iwate_bf_square.toml --only slack``, 6 to 7 minutes).

First build
-----------

The worst path of the first build, as the flow's report gives it::

    440.0  815.6 ^ input external delay
      3.4  819.0 ^ out_tready (in)
     16.7  835.7 ^ hold18387/Y (BUFx6f_ASAP7_75t_SL)
     15.5  851.2 ^ input10585/Y (BUFx12f_ASAP7_75t_SL)
     34.1  885.3 ^ _100987_/Y (OA21x2_ASAP7_75t_SL)
     19.0  904.3 v rebuffer8108/Y (INVx8_ASAP7_75t_SL)
     49.3  953.7 v _117041_/Y (OA331x1_ASAP7_75t_SL)
     10.5  964.1 ^ _137289_/Y (NOR2x1_ASAP7_75t_SL)
                      979.4 ^ u_voxel_out.out_tlast$_SDFFE_PP0P_/CLK
                      -25.8   library setup time
                      -10.6   slack (VIOLATED)

Hold repair had put a pad (``hold18387``) on the port's own net for the short path into ``line_sent_pulse``, so
every setup path from the port crossed it. The output and skid registers stand at the east pins (mean place within
8 um of the pins), so wire was not the cause. The capture clock arrived 56 ps before the port's reference
register, of which the derates on the two clock paths take about 32 ps and the advance of the input registers
15 ps.

Changes kept
------------

- The port's net and its input buffer's net are kept from every repair, and a gate on those nets whose input
  there misses the hold margin gets a buffer on that input alone where its setup keeps the reserve
  (``flow/square/setup.tcl``). The pad is then off the setup paths of the other gates, and it is kept from the
  later buffer removal.
- Setup repair aims at 10 ps, since the voxel paths carry an aim of 20 ps.
- A stage after the timing ECO moves flip-flops that capture under 20 ps to SLVT, the flavour with the shortest
  setup time, where hold through them keeps 5 ps (``flow/square/flavours.tcl``). The flavours share their
  footprints, so no wire changes.
- The registers that take only inputs are clocked 10 ps ahead of the mean instead of 15.
- The layout tool's repair prices area for a core with more than twice its cells' area free, as its own message asks
  (``tools/square_repair.tcl``).
- A stage after the timing ECO clocks the 75 skid registers through one ``BUFx12f`` on each of their 5 leaf nets and
  routes the 10 changed nets (``flow/square/skew.tcl``). The skid registers' hold from the port kept about 16 ps
  at FF in the flow, and their setup from it none. The change comes after the repairs, because a later clock
  before them made hold repair pad the port's cone and cost its setup.

Builds
------

==================================================== ================= ============= ============== ======================
Build                                                Setup SS, flow    Hold FF, flow Sign-off       Kept
==================================================== ================= ============= ============== ======================
first build (6a54dcd)                                -10.6 ps          +11.7 ps
port nets kept from hold pads, repair at 10 ps       -8.4 ps           +6.8 ps                      yes
skid registers given the output advance of 3 ps      -32.7 ps          +2.0 ps                      no: hold pads on the
                                                                                                    port's cone
SLVT stage (94401ae)                                 -6.8 ps           +6.8 ps       -1.005 ps,     yes
                                                                                     hold +2.845 ps
bound of 15 ps on the tree's skew                    -6.8 ps                                        no: the same tree
input registers 10 ps ahead                          -4.6 ps           +10.9 ps
repair hook alone                                    -10.1 ps                                       no
repair hook and input registers 10 ps ahead          +2.0 ps           +2.9 ps       -2.304 ps
setup margin of 25 ps                                -15.9 ps, -4.6 ps                              no: more area, worse
pads on the port's branches, hook, 10 ps ahead       +1.2 ps           +10.0 ps      -2.291 ps,     yes
                                                                                     hold +9.478 ps
SLVT stage with a 5 ps hold floor                    +2.8 ps           +6.7 ps       -0.810 ps,     yes
                                                                                     hold +6.410 ps
timing ECO aiming at 20 or 30 ps                     +2.9 ps                                        no: its repair changed
                                                                                                    5 cells
skid registers clocked through ``BUFx4``             +3.5 ps           -4.8 ps                      no: 19 ps at FF took
                                                                                                    their hold
skid registers clocked through ``BUFx12f`` (eb5772b) +0.5 ps           +6.3 ps       +2.658 ps,     yes
                                                                                     hold +6.410 ps
==================================================== ================= ============= ============== ======================

The flow's timer and sign-off's differ by up to 6 ps on these paths, in both directions, so the sign-off check
decided each step. The last row is the layout of the run of record (run 2026-12-23-square-signoff), to which
fedea66 adds the buffers of three scan inputs.

Not done
--------

The synthesized logic from ``out_tready`` differs from release 1.0's (an ``OR3x1`` and a buffer tree where release
1.0 had a ``NOR2x2`` and an ``AND2x6``), since synthesis of the whole patched RTL maps the unchanged voxel stage
differently. Synthesis was not steered for it. The voxel port paths' aim of 20 ps is not met.
