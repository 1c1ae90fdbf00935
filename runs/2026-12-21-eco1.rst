2026-12-21-eco1: first-failure record as an ECO on the release 1.0 layout
==========================================================================

Release 1.1 is built by ``make eco1`` from the final layout of release 1.0. The patched RTL (``eco/01-rtl.patch``)
is synthesized whole with the release script, and ``scripts/eco_cones.py`` takes from that netlist the fan-in
cones of the new registers and of the 32 read-data registers of the register file, whose read multiplexer gains
the new address. The cones stop at registers, ports and instantiated cells of the release (the two reset bypass
cells), so the bypasses are used where they stand and not copied. ``flow/eco1.tcl`` then edits the release
database on 8 threads. Every figure below is the flow's own (its extraction at the slow corner, ``func``) unless
sign-off is named. The last pass of the ECO stage, pass 12 below, is the one that sign-off judged in run
2026-12-21-eco1-signoff.

======================================== ===============================================================
Step                                     Result of the last run
======================================== ===============================================================
patch, synthesized                       168 new registers (146 on ``clk``, 22 on ``reg_clk``), 727 gates
                                         in their cones and in the cones of the 32 read-data registers
copied into the database                 895 cells; the 727 gates in the SLVT flavour of their footprint
dead gates removed                       175, the old read multiplexer
placement                                new cells started at the mean of their neighbours inside the logic
                                         band, legalized with every released cell locked; 0 released cells
                                         moved
clock                                    new flip-flops on 60 existing leaves that no clock gate drives, at
                                         most 3 new sinks a leaf, no new leaf buffer
scan                                     22 ``reg_clk`` copies at the head of chain 0, chain 0's ``clk``
                                         tail and the 146 new ``clk`` flip-flops at the ends of the other
                                         chains, 214 scan connections moved, 45 of them from a buffer beside
                                         a released flip-flop; 32 chains of 426 or 427
repair                                   buffers for slew and capacitance, hold buffers; new and changed
                                         nets only
routing                                  1,682 nets drawn again, 0 router violations, 0 with the fill, which
                                         2,089 fill cells gave way to
cells                                    1,127 added, 175 removed, 0 moved, 0 resized
slack                                    +1.6 ps setup, +5.0 ps hold at FF
======================================== ===============================================================

Sign-off's setup slack is +0.872 ps before the change (release 1.0, run 2026-12-21-signoff-3) and +2.729 ps
after it, hold +7.666 ps and +7.750 ps, both at the same endpoints (run 2026-12-21-eco1-signoff).

What failed first
-----------------

The first full pass of the stage closed the route with no violation and missed setup by 333.6 ps. Each later
pass kept the previous fixes. The table gives the slowest endpoint of each.

==== ========= ======================================================= ==============================================
Pass WNS (ps)  Worst endpoint and cause                                Fix for the next pass
==== ========= ======================================================= ==============================================
1    -333.6    the record's macro field: 40 fail flags from all over   register the flags at the controller; repair
               the die into a chain of OA331 gates. The voxel output   only new cells and nets whose pins changed
               data also lost 70 ps, because hold repair had buffered
               the released ``out_tready`` paths that release 1.0
               leaves inside the hold margin
2    -298.8    released endpoints in the inverse FFT and the voxel     move only the cell that serves the port alone
               output, driven from new flip-flops: the move of a scan
               output's path had taken a repair buffer that also
               drove functional loads
3    -293.6    the record's address: a 17-bit subtraction of the       decode by blocks of 2,048 operations
               cycle count and range compares, 15 gates
4    -279.3    the same, through the subtraction's borrow chain        an operation count of the controller's own
5    -233.5    the record load enable, from the registered flags       register the encoder and the decode once more
               through the OR of 40; the cones had been pulled into a
               channel between macros, and legalization moved 370
               cells up to 34 um
6    -287.9    the operation count; 604 cells moved up to 59 um        start the new cells inside the logic band
7    -114.6    the operation count's carry, 16 bits                    split the count into step and block
8    -177.2    the decode, 51 ps of skew between new leaves; setup     keep the background and block as counters
               repair was taken back because it cost hold slack
9    -111.5    the same; repair taken back again                       copied gates in the fastest flavour, no setup
                                                                       repair
10   -37.3     released paths in the inverse FFT and the lanes:        start each new scan hop from a released flop
               the flip-flop that ended a chain now drove a long       at a buffer beside it
               scan hop on its functional net (1.1 fF became 16.5)
11   +1.9      sign-off's equivalence: 96 new registers differ from    join only leaves that no clock gate drives
               the synthesized netlist. Their nearest released
               flip-flops sat behind clock gates, so the gate's enable
               had become part of their next state
12   +1.6      ``out_tready`` (see below)
==== ========= ======================================================= ==============================================

Passes 10 and 11 first put the new flip-flops into the DEF with their bus brackets unescaped, unlike the
released names. Sign-off's extraction then found 566 nets without full parasitics and its netlist reader stopped
on a cell and a net of one name. The names are now escaped as the release's are, and the scan buffers and their
nets are named apart; pass 11 was run again with both.

The bounds of the sign-off configuration's goals were set before the first pass from the first patch's size,
722 synthesized cells: 1,100 cells added, none moved and 3,000 nets rerouted. Registering the flags, the encoder
and the decode grew the patch to 895 cells (168 registers), and the bound on cells added was set again from that
size, at 1,350, before pass 12.

Setup repair on estimated wires was left out on purpose. With the global-route estimate the released paths read
up to 70 ps worse than their extraction, and the repair took its own changes back because of the hold slack
they cost on released endpoints that it could not touch. The copied gates take the fastest flavour of their
footprint instead, which raises the SLVT share from 11.8% to 12.4%.

``out_tready``
--------------

Sign-off's slack check on pass 11 gave +0.844 ps from ``out_tready`` into ``u_voxel_out.skid_data[59]``,
against +0.872 ps in release 1.0 (run 2026-12-21-signoff-3), though none of the stage's cells, nets or clock
leaves was changed. The capture clock arrived 0.9 ps later and the mean arrival that the port budget refers to
1.0 ps later. On pass 12, whose new flip-flops sit on other leaves, the same path has +2.7 ps in sign-off's
``--only`` run, and the stage is still untouched.

Not done
--------

- No new leaf buffer was needed. No leaf's slew or load limit was reached with three new sinks a leaf, and the
  clocks check passed (run 2026-12-21-eco1-signoff).
- The router could not be kept off the released wires. It moves neighbours of the rerouted nets, which is why
  sign-off counts more rerouted nets than the stage drew again. On pass 12, the run of record, that is 2,010
  rerouted nets against 1,682 drawn again (run 2026-12-21-eco1-signoff and the table above). Sign-off's
  ``--only`` runs of the frozen check on pass 11 (1,242 cells added, before its new flip-flops left the gated
  leaves) counted 2,119 rerouted nets against the 1,807 that pass drew again; an earlier version of this record
  gave that pair without naming the pass.
- The stage on the routed database that CI builds (without release 1.0's ECO and final stages) is checked by
  CI only for router violations and slack.
