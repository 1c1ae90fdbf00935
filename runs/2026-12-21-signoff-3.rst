2026-12-21-signoff-3: run of record, SIGNOFF PASS
=================================================

``make signoff SIGNOFF_OPTIONS=--record`` on a clean checkout of commit 472e84b, with an empty build folder:
synthesis and layout to the filled GDS on 8 threads (3 minutes 46 seconds), the whole sign-off on 8 cores, then
the project's own checks on the final layout with sign-off's extracted SS parasitics for the macro paths. It
took 55 minutes in all. The verdict::

    SIGNOFF PASS iwate_bf: 29 passed; not applicable: frozen, antenna, levels, faults, record
    checks: 6 passed, 0 failed

The run wrote its 20 figures to runs/signoff.csv. The pending list was empty.

Against run 2026-12-21-signoff-2:

============================ ================================ ================================
Check                        signoff-2                        signoff-3
============================ ================================ ================================
crossings                    261 unlisted                     pass, 11 of 11
slack, func and bist SS      -7.6 ps, 67 endpoints            +0.9 ps (``out_tready`` into the
                                                              voxel skid register)
hold, all modes              +7.0 ps (FF)                     +7.7 ps (FF, ``out_tready`` into
                                                              ``out_tvalid``)
setup, shift SS              +2.48 ns                         +3.48 ns
ir, VDD and VSS              3.008%, 2.51%                    1.678%, 2.147%
drc                          998 markers (M6.W.2, V7.M7.EN.1) 0 beyond the 14 stock rules
                                                              (117,295 stock markers)
sdc, constrained             ``reg_rst_n`` held to 2.5 ns,    pass
                             port_hold
power at TT, form phase      124.2 mW                         120.1 mW (79.2 mW macros)
synthesized, routed cells    85,101, 99,855                   85,613, 99,667
excepted endpoints           4,738 (18 exceptions)            1,084 (17 exceptions)
============================ ================================ ================================

The supply grid is the one of run 2026-12-21-grid, the crossings and the output stage are those of run
2026-12-21-closure.

Measurements
------------

Ports at SS, from sign-off's timing with extracted parasitics (worst path of each group):

===================================================== ==========
Path                                                  Slack
===================================================== ==========
``out_tready`` to the voxel output and skid registers +0.9 ps
voxel output registers to ``out_*``                   +82.8 ps
stream inputs ``in_*`` to their registers             +102.6 ps
registers to ``in_tready``                            +133.5 ps
===================================================== ==========

Macro paths, from ``make checks`` after the run, timed on the final DEF with sign-off's SS parasitics, the
collar multiplexers in the path (``func``: the functional legs; ``bist``: both legs):

================== ======== ======== ======== ========
Macro              func in  func out bist in  bist out
================== ======== ======== ======== ========
fakeram7_2048x39   107.3 ps 79.8 ps  80.4 ps  79.8 ps
fakeram7_256x256   139.2 ps 87.3 ps  77.5 ps  87.3 ps
fakeram_256x64     133.1 ps 64.0 ps  67.0 ps  64.0 ps
fakeram7_128x64    224.6 ps 86.0 ps  86.4 ps  86.0 ps
================== ======== ======== ======== ========

March test in sign-off's netlist simulation of the final netlist (gatesim, from three random starts and from all
ones), beside the RTL bench of the same run:

================================================ ============= ============ ============ ======
Run                                              Netlist       BIST_FAIL_HI BIST_FAIL_LO Cycles
================================================ ============= ============ ============ ======
``mbist``                                        RTL and final 0x00000000   0x00000000   41,059
``mbist_fault``, bit 5 of ref macro 3 stuck at 1 RTL and final 0x00000000   0x00000800   41,059
``mbist_fault``, bit 0 of every macro stuck at 0 RTL and final 0x000000ff   0xffffffff   41,059
================================================ ============= ============ ============ ======

Bit 11 of BIST_FAIL_LO is ref macro 3 (``g_lane[1].u_lane.u_ref_store.g_macro[1]``), and no other bit is set.
BIST_CYCLES reads 40,985 in every run. Scan: ``make checks`` shifted all 32 chains (421 to 422 flip-flops, 13,489
in all) through the final netlist in 908 cycles with no macro access. Coverage was 97.99% of lines and 96.73% of
branches, and every mutant (30 of 30, 20 of 20 in control) was caught.

What the run left out or estimated
----------------------------------

- The aim of 20 ps of setup on every voxel port path is missed on ``out_tready`` (+0.9 ps); run
  2026-12-21-closure gives the cause.
- The rtl check (RTL against the synthesized netlist) proved 12,145 of 13,529 registers' next states; the other
  1,384 rest on 20,000 random cycles, so it is not a full proof. The equiv check proved the final netlist equal
  to the synthesized one in full, and CI proves the route stage's netlist equal to the RTL with the team's
  equivalence tool.
- DRC ran the kit deck on 330 of the die's 1,650 windows, with the fakerams as black boxes. ASAP7 has no LVS
  deck, so LVS traced the GDS's metal and vias to the cells' pins and extracted no device.
- Timing, power and IR drop on the macros rest on their typical-only views and stated power, so they are
  estimates. One set of RC rules serves both corners.
