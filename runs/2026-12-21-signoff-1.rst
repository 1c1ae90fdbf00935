2026-12-21-signoff-1: first whole sign-off run
==============================================

``signoff run signoff/iwate_bf.toml -j 8`` on a snapshot of an earlier iteration of the routed layout
(flow scripts between commits 312d96f and 3f94f6e, not committed in that form), with the
constraints as they then stood in the working tree. It took 48 minutes on 8 cores. The verdict was
SIGNOFF FAIL: 23 checks passed, 7 failed, and frozen, antenna, levels and faults had nothing to judge.

What passed, with the main figures:

============================ ===================================================================
Check                        Figure
============================ ===================================================================
slack                        setup +2.9 ps (func SS, ``out_tready`` to an output register), hold
                             +11.9 ps (FF); 54 of 54 items in func, bist and shift
clocks                       skew 33 ps, port skew 20.6 ps (limit 34), clock slew 30.3 ps
ir                           VDD 2.50%, VSS 2.99% (limit 3%), 260 bump feed points
power                        120.1 mW at TT over the form phase of the workload, 79.2 mW of it
                             the macros' figures
equiv, rtl                   13,454 registers proved; in rtl 1,388 of 44,567 points rest on
                             20,000 random cycles
gatesim                      every run on both netlists from three random starts and all ones
coverage, mutants            97.98% lines, 96.55% branches; 30 of 30 and 20 of 20
lvs, routing, placement      clean; 0 router violations, taps within 12.4 um
size                         83,441 cells (limit 246,000)
============================ ===================================================================

What failed, with the report's lines:

::

    FAIL  structure    4 of 6 items passed
            fail latch: 1 latches not listed under [[allow]] what = "latch": scan_lockup_0
            fail unread_input: 22 unread inputs not listed ...: reg_wdata[10], reg_wdata[11], ...
    FAIL  crossings    2 of 4 items passed
            fail unlisted/func: 487 crossings with no [[crossing]] entry: reg_rst_n (asynchronous)
            to u_regs.state[1] (reg_clk), rst_n (asynchronous) to u_rst_sync.stage1 (clk), ...
    FAIL  drc          3 of 5 items passed
            fail rule/M6.W.2: 810 of 'Max. vertical width of M6 : 640nm' ...
            fail rule/V7.M7.EN.1: 155 of 'Min. enclosure of V7 by M7 on at least two opposite sides'
    FAIL  electrical   18 of 19 items passed
            fail port_buffers: 27 ports meet logic with no buffer or pad between: out_tready, ...
    FAIL  constrained  25 of 26 items passed
            fail port_hold: 2 ports are timed against a clock for setup, with hold cut: reg_rst_n, rst_n
    FAIL  exceptions   2 of 3 items passed
            fail reasons: 1 of 17 exceptions have no reason: set_false_path at constraints/interface.sdc:58
    ERROR record       runs/signoff.csv has no row for iwate_bf

Diagnosis and fixes, each in the next commits:

* structure: the lockup latch of chain 0 and the unused write-data bits are real and are now listed
  under ``[[allow]]`` with their reasons.
* crossings: no entry was written yet. The synchronizers, the held words and both reset pins are now
  listed. The check also showed ``reg_rst_n`` reaching ``reg_clk`` registers other than its
  synchronizer: synthesis had merged the test-mode bypass multiplexer into the logic that reads the
  reset, leaving a redundant term of the raw pin. Synthesis now keeps ``reg_rst`` as one net.
* drc: the M5 to M8 via stacks of the supply grid leave M6 and M7 pads wider than the layers allow.
  Not mended yet; the via arrays must be limited to the width of the M5 straps.
* electrical: ports without a buffer; detailed placement now runs ``buffer_ports``.
* constrained: in shift mode the reset pins had tester budgets and their hold cut; they are now bounded
  by ``set_max_delay`` like asynchronous inputs.
* exceptions: a two-word comment, now a full one.
* record: the next whole run is made with ``--record``.

.. image:: pictures/2026-12-21-signoff-1.png
   :width: 600
