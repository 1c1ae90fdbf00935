2026-12-22-eco2: spare clusters in the tape-out base, on the release 1.1 layout
===============================================================================

Release 1.2 is built by ``make eco2`` from the final layout of release 1.1 (``build/eco1/final``). The function,
RTL and bench are those of release 1.1. The stage runs in three sessions on 8 threads, each saved before the
next: ``flow/eco2_place.tcl`` places the clusters (``build/eco2/place``), ``flow/eco2_ties.tcl`` routes the tie
nets in a scratch session read from that stage's DEF (``build/eco2/ties``), and ``flow/eco2.tcl`` copies their
wires back, adds fill and writes the views (``build/eco2/final``). Every figure below is the stage's own unless
sign-off is named; the sign-off of the same layout is run 2026-12-22-eco2-signoff.

============================ ===================================================================================
Step                         Result of the last run
============================ ===================================================================================
fill removed                 217,268 cells
sites by query               9 north channels (the 8 between the spectrum strips and the column east of the
                             last strip), 4 sites up each: 36; middle band 101.47 to 153.36 um, 14 sites in each
                             half of its height: 28; 7 south channels (the 6 between the FFT and delay macros
                             and the logic east of the last delay macro, two columns there), 2 sites up each:
                             16; the pin band's logic from 21.76 to 495.88 um, one site every 35 um: 14
bins that take a cluster     5,101 bins of 2 um by 8 rows, each with its neighbours all rows, a third of their
                             row length free, and at most half of the M2 and M3 tracks used by released wires
sites moved to free rows     4 by more than 10 um: the two middle-band sites that fell on inverse-FFT macros
                             (10.6 and 20.3 um) and two south sites in the pin band's logic (10.5, 10.7 um)
sites added for the reach    1, at the south-west corner of the core, where the band sites left a tap cell
                             44.4 um away; the plan then reaches every cell within 34.2 um
clusters, cells              95 clusters of 22 spares and 2 tie-low cells: 2,280 cells, 271 um2
legalization                 with every released cell locked, 0 released cells moved; 41 spares then moved off
                             released M1 and M2 (a flip-flop's own M2 against released M2, a pin's M1 against
                             released M1), at most 7.7 um; each cluster within 17.0 um (width plus height)
tie nets                     190, 4,750 input pins, 25 a tie cell
scratch session              109,641 released nets held as special wiring, 990,986 rectangles and 989,270 vias
scratch route                4 rounds: 10 spare moves, 9 for pins that the held wires shut in (DRT-0073), 1
                             for a tie wire that the router could not clear of a held one; then 0 violations
tie wires, by layer          paths on M1 4,528, M2 6,772, M3 3,687, M4 1,677, M5 200; none on M6 or M7
copy back                    190 nets, step by step, checked against the scratch route; released cells moved 0,
                             resized 0; released nets with other wires 0
final layout                 0 router violations with the fill (the router's check of the whole layout)
worst reach                  34.32 um, a tap cell at the east edge of the south band, row 210
checks of the spares         chain writer: 32 chains of 426 to 427, 13,657 scan flip-flops, 2,090 spares off the
                             chains with every input tied, description equal to release 1.1's below its header;
                             floorplan check (``make check-floorplan FLOORPLAN_DB=build/eco2/final/iwate_bf.odb``):
                             0 failures; ``make checks-eco2-selftest``: 4 of 4
slack (stage's extraction)   start: setup +1.64 ps, hold at FF +4.96 ps; after the wires and fill: setup
                             +1.63 ps, hold at FF +4.96 ps. The fill adds no wire, so the figures before fill
                             are the same.
============================ ===================================================================================

The stage's extraction is not sign-off's: release 1.1's layout has +2.7 ps setup and +7.8 ps hold at FF in
sign-off (run 2026-12-21-eco1-signoff). The stage's start and end figures are from one extraction engine on the same release 1.1 wires, so
their difference, 0.01 ps of setup and none of hold, is the cost of the tie wires' coupling.

What failed first
-----------------

Each pass kept the fixes of the one before. All passes ran on the same release 1.1 layout.

==== ======================================================= ====================================================
Pass What failed                                             Fix for the next pass
==== ======================================================= ====================================================
1    the scratch route: no access point for three spare      spares that the router names are moved by a few
     pins (``spare_38_xnor0/B``, ``spare_67_xor0/A``,        sites or rows, every other cell locked, and the tie
     ``spare_72_aoi1/A1``), which released wires now held    nets routed again, up to eight rounds
     as special wiring covered (DRT-0073)
2    52 router violations left, 42 of them shorts on M2:     the spares are kept off released M1 and M2 in the
     released M2 wires ran over the spare flip-flops, whose  placement session: a flip-flop's M2 obstruction and
     cell has M2 of its own, and tie wires met held wires    every pin must stay 20 nm clear of released wires,
     in crowded spots (the pin band near x = 238 um, the     else the spare takes the nearest free site within
     channel of the inverse FFT)                             20 um that is; sites need free M2 and M3 tracks
3    9 violations: end-of-line keep-out and spacing on M2,   the clearance at the ends of a flip-flop's M2
     between released wire ends and spare flip-flops' M2,    obstruction is 60 nm
     and between tie wires and held wires
4    with at most 35% of the M2 and M3 tracks in use for a   back to 50%; the planning loop stops with an error
     site, no free rows within reach of a tap beside the     when no bin within reach takes a cluster
     inverse FFT took a cluster, and the planning loop
     added the same site without end; stopped by hand
5    3 violations, all on ``spare_86_tie1_lo`` against a     a violation that names a spare or a tie net moves
     held wire in the pin band                               the spare nearest it, as for access
6    none in the stage; sign-off's frozen check refused the  the tie nets are left out of the exceptions (see
     190 tie net names in ``[frozen] except`` as names that  below)
     match no change
==== ======================================================= ====================================================

The scratch session first also ran the placement check after its moves. It counted the held wires as blocked
layers over 20,683 cells (DPL-0010), so the check runs in the last session only, on the real layout.

Frozen table and goals
----------------------

``[frozen]`` starts from release 1.1's final DEF and keeps ports, pins, pin order, outline, placement, clock tree,
logic and netlist. Its exceptions are the 2,280 spare and tie cells, by name, cluster by cluster. The plan
named the tie nets as exceptions too, but sign-off's frozen check counts the tie nets with the cells that they tie
and fails a name that matches no change, so they are not listed; its notes say that the exceptions allow 190
changes to the clock tree and logic (the spare flip-flops) and 2,280 to the netlist. The goals were set from the
planned clusters before the first sign-off run: 2,280 cells added, 0 moved, 190 nets rerouted. Sign-off's
``--only`` run on pass 6 measured 2,280, 0 and 190 (``build/so-eco2-quick``).

Not done
--------

- The tie nets use M1 for 4,528 short paths into pins, below the M2 that the signal layers start at. The router
  reaches pins below its lowest layer, as it did for the released nets; the released layer range was not
  changed.
- The spare moves in the scratch session are found by the router's messages and report, not by a check of the
  project's own; a pin shut in without a message would fail the route, not pass it.
- The stage checks the copied wires against the scratch route and the released wires against the start by their
  length and shape counts, not shape by shape. Sign-off's frozen check and nets-rerouted figure judge them in
  full (run 2026-12-22-eco2-signoff).
- CI runs the stage on the ECO stage that it builds from the routed database, not on release 1.1's final layout.
