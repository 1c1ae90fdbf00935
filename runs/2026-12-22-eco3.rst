2026-12-22-eco3: metal-only fix on the spares of release 1.2
==============================================================

Release 1.3 is built by ``make eco3`` from the final layout of release 1.2 (``build/eco2/final``). It adds STATUS
bit 10 (``bist_failed``) and ID revision 2 with eight spare gates and changes only metal and via layers. The stage
runs in three sessions on 8 threads, each saved before the next: ``flow/eco3_map.tcl`` maps the change list onto
spares (``build/eco3/map``), ``flow/eco3_route.tcl`` routes the changed nets in a scratch session read from that
stage's DEF (``build/eco3/route``), and ``flow/eco3.tcl`` copies their wires back, compares the rest with the base
and writes the views (``build/eco3/final``). Before the first session, the rebuilt release 1.2 is checked against
``eco/release-1.2.fingerprint.toml``, which was written from the build of a clean checkout of the release 1.2
commit (6fd39cb). Every figure below is the stage's own unless sign-off is named. The layout of this record is
that of commit c5b4ef4. The DEF of that build was not kept, so it was not compared byte for byte with a later build;
the builds of clean checkouts of 3d3be1d and of 03e8cc5 (run 2026-12-22-release-1.3) gave the same mapping and
distances, the same route (19 nets, 0 router violations, paths M1 149, M2 592, M3 872, M4 243), the same frozen
exceptions and the same final slack (+1.53 ps setup, +4.97 ps hold at FF).

Change list and spares
----------------------

=============== ================ ======================== =============================================
Gate            Spare            Distance to driven pin   Drives
=============== ================ ======================== =============================================
rdata8_out      spare_43_inv2    21.45 um                 ``u_regs.reg_rdata[8]`` D
rdata9_set      spare_44_oai0    26.09 um                 ``u_regs.reg_rdata[9]`` D
rdata10_out     spare_43_nand2   23.52 um                 ``u_regs.reg_rdata[10]`` D
rdata8_mask     spare_43_oai0    3.26 um                  rdata8_out/A
rdata9_old      spare_44_inv0    2.23 um                  rdata9_set/B1
rdata10_fail    spare_43_nand1   0.37 um                  rdata10_out/B
rdata10_old     spare_43_inv3    0.95 um                  rdata10_out/A
rdata10_read    spare_43_nor0    0.64 um                  rdata10_fail/A
=============== ================ ======================== =============================================

The gates that drive a flip-flop take their spares first. The OAI22 for bit 9 went to cluster 44, whose ``oai0``
is nearer to ``reg_rdata[9]`` than the second OAI22 of cluster 43, and its inverter followed it.

Nets rerouted
-------------

All 19 changed nets are routed whole on M2 to M4, with M1 for pin access. Lengths are the router's, in um.

====================== ===================================================== ========= ========== ==========
Net                    Kind                                                  Pins      Release    Release
                                                                                       1.2        1.3
====================== ===================================================== ========= ========== ==========
``eco1__066048_``      tapped: read enable (low), 3 spare inputs added       24 to 27  28.37      105.17
``eco1__028470_``      tapped: ID select (low), 2 spare inputs added         4 to 6    6.38       102.43
``eco1__028461_``      tapped: STATUS select (low), 1 spare input added      11 to 12  15.99      85.69
``eco1__030698_``      tapped: first-failure valid bit, 1 spare input added  4 to 5    50.51      91.79
``eco1__078102_``      next state of bit 8, sink moved to rdata8_mask        2         21.87      16.83
``eco1__078103_``      next state of bit 9, sink moved to rdata9_old         2         27.01      57.53
``eco1__085893_``      next state of bit 10, sink moved to rdata10_old       2         3.56       40.22
``eco3_rdata8_n``      new                                                   2                    3.10
``eco3_rdata8_d``      new, into ``reg_rdata[8]`` D                          2                    28.79
``eco3_rdata9_old_n``  new                                                   2                    2.23
``eco3_rdata9_d``      new, into ``reg_rdata[9]`` D                          2                    27.32
``eco3_status_read``   new                                                   2                    0.71
``eco3_failed_read_n`` new                                                   2                    0.27
``eco3_rdata10_old_n`` new                                                   2                    1.01
``eco3_rdata10_d``     new, into ``reg_rdata[10]`` D                         2                    34.48
``spare_43_tie0_lo``   tie net, used inputs cut off                          29 to 20  13.35      13.61
``spare_43_tie1_lo``   tie net, used inputs cut off                          23 to 21  11.18      10.52
``spare_44_tie0_lo``   tie net, used inputs cut off                          29 to 26  6.27       5.89
``spare_44_tie1_lo``   tie net, used inputs cut off                          23 to 22  5.04       5.13
====================== ===================================================== ========= ========== ==========

The four tapped nets only gain sinks, but none keeps its released wiring (passes 2 to 4 below). The new wires keep
twice the normal spacing. With the layers held to M2 to M4 and the spacing doubled, the router detours through the
crowded logic of the register port, so the tapped nets are two to sixteen times their released length. They are
``reg_clk`` nets, timed against 5 ns.

======================================= ===========================================================================
Step                                    Result of the last run
======================================= ===========================================================================
base against the fingerprint            PASS: 338,828 cells, 109,831 nets, 2,280 spares and 41 GDS layers of the
                                        rebuilt release 1.2 match (117 s)
mapping                                 8 gates onto 8 spares of clusters 43 and 44; 13 spare inputs cut off 4
                                        tie nets; 3 flip-flop D pins reconnected
scratch session                         109,820 nets held as special wiring, 1,996,248 shapes
scratch route                           19 nets, 0 router violations; paths on M1 149 (pin access), M2 592,
                                        M3 872, M4 243
copy back                               19 nets, checked step by step against the scratch route; base cells
                                        338,828, added 0, moved 0, resized 0; other nets with other wires 0
final layout                            0 router violations with the fill (the router's check of the whole layout)
equivalence                             EQUIVALENT against the RTL of the third patch pair (``make equiv-eco3``,
                                        on the first routing of pass 5; run again in the sign-off record)
slack (stage's extraction)              release 1.2: setup +1.63 ps, hold at FF +4.96 ps; release 1.3: setup
                                        +1.53 ps, hold at FF +4.97 ps
======================================= ===========================================================================

Masks
-----

``make compare-gds`` compares the GDS of releases 1.2 and 1.3 layer by layer by shapes. Every layer below M1 and
the threshold, boundary, die and placement blockage layers are equal, and so is M1, whose 8 new shapes lie inside
the released pin shapes. The new wires add shapes on V1 to M4, and the seven rerouted released nets lose their
wires on V4 to M7. The mask set is therefore the twelve layers from V1 to M7, and V7, M8, V8 and M9 are equal.

::

  layer    name               class          base        new   change      xor_um2  result
  19/0     M1 drawing         routing     2255886    2255894       +8       0.0000  equal
  20/0     M2 drawing         routing     1311980    1312266     +286       1.5755  changed, in the mask set
  21/0     V1 drawing         routing     6877566    6877574       +8       0.0214  changed, in the mask set
  25/0     V2 drawing         routing      513933     514093     +160       0.1024  changed, in the mask set
  30/0     M3 drawing         routing      962152     962962     +810       4.9874  changed, in the mask set
  35/0     V3 drawing         routing      217902     218227     +325       0.2017  changed, in the mask set
  40/0     M4 drawing         routing      456676     457112     +436       9.2330  changed, in the mask set
  45/0     V4 drawing         routing      233680     233637      -43       0.0248  changed, in the mask set
  50/0     M5 drawing         routing      302328     302235      -93       0.3239  changed, in the mask set
  55/0     V5 drawing         routing       85761      85751      -10       0.0077  changed, in the mask set
  60/0     M6 drawing         routing      127662     127641      -21       0.9908  changed, in the mask set
  65/0     V6 drawing         routing       70554      70550       -4       0.0041  changed, in the mask set
  70/0     M7 drawing         routing       55521      55515       -6       0.0137  changed, in the mask set
  75/0     V7 drawing         routing       43920      43920       +0       0.0000  equal
  compare-gds: PASS 41 layers compared in 300 s, 18 base layers equal by shapes; mask set V1 M2 V2 M3 V3 M4 V4 M5
  V5 M6 V6 M7

The layers were first held to M2 to M4 in the belief that this would keep M5 to M7 out of the mask set (pass 7
below). It does not, because the rerouted released nets lose wires there. The commit of pass 7 (4b2b071) says six
masks, which is wrong, and 9a03157 corrects it. A smaller mask set needs the released wiring of the tapped nets
kept, which the router did not give (passes 2 to 4).

What failed first
-----------------

Each pass kept the fixes of the one before, on the same release 1.2 layout.

==== ======================================================= ====================================================
Pass What failed                                             Fix for the next pass
==== ======================================================= ====================================================
1    the mapping: odb refuses to disconnect a pin of a       the mark is lifted for the edit of each used spare
     do-not-touch cell (ODB-0370 on ``spare_43_oai0/A1``)    and set again after it
2    a branch for each tapped net, from its released pin     the held shapes on the pins are left out of the
     nearest to the new sinks, with the released wiring      scratch copy
     held as the net's own special wiring: no access point
     for two of the start pins (DRT-0073), which the
     router took as shut in by the net's own held vias
3    3 violations on the branches (corner spacing and end    the held shapes are left out at the start pin only,
     of line on M2 against ``eco1__046020_``, minimum area   since the cut stubs made the faults
     on ``eco1__028470_``), the same at each of four start
     pins tried in turn
4    78 violations: the held vias on the released pins that  the tapped nets are routed whole and counted as
     leave the net in the copy are shorts to those pins,     rerouted
     with minimum area faults beside them
5    sign-off's first timing (release 1.1's bench was still  the changed nets keep twice the normal spacing
     in the patch set, so power and drop failed on its ID
     check): ``u_fft.u_control.channel[3]`` lost 2.585 ps
     of setup at SS in ``func`` and ``bist``; the rerouted
     valid bit ran beside the core reset tree's ``net9284``
     and added 2.27 fF to it
6    306 port-timed endpoints lost up to 1.83 ps at SS, and  the changed nets stay on M2 to M4, where the largest
     worst setup fell to +0.915 ps on ``out_tready``. The    coupling that they add to a released net is 0.22 fF
     spacing had cleared the reset tree, but sign-off took   (0.76 fF before)
     another register as its SS reference for the port
     budgets (below)
7    none in sign-off's timing: no released endpoint under
     50 ps loses more than 1 ps in any mode (largest loss
     0.883 ps, hold at FF into
     ``u_reg_sync.status_word[162]`` SI); worst setup
     +3.946 ps, worst hold at FF +7.888 ps
==== ======================================================= ====================================================

Port budgets count from a register whose clock arrival sign-off takes as the mean. At SS it took
``g_lane[0].u_lane.u_delay_store.staging[470]`` in release 1.2 (350.680 ps in this project's own timing of
sign-off's SS parasitics), ``u_fft.operand_real_q[1][13]`` in pass 6 (352.392 ps) and
``u_stream_in.u_record_parser.ref_write_data[24]`` in pass 7 (349.513 ps). The arrival at each of those pins moved
by at most 0.008 ps between the releases, so every input and output path moved with the choice, by about +1.7 ps
in pass 6 and -1.2 ps in pass 7. Input paths gain what outputs lose, and no output path under 50 ps was then close
enough to lose more than 1 ps. This is a weakness of the comparison, listed in the README: a later metal change
that moves the choice the other way can fail it on paths that the change does not touch.

Not run here
------------

The stage's record covers the layout and the stage's own checks. The sign-off figures are in run
2026-12-22-eco3-signoff; the own checks, the per-endpoint comparison with release 1.2's sign-off, the comparisons'
self-tests, the mutants and the hand-off are in run 2026-12-22-release-1.3.
