iwate-bf interface
==================

This is what a user of the block sees at its ports and registers. It is written to be verified from: every rule
that the testbench checks is stated here once, and wherever two requests can meet on one address or resource the
outcome is given, or the order is said to be free.

Ports
-----

============== === ===== =========== ================================================================
Port           Dir Width Clock       Description
============== === ===== =========== ================================================================
``clk``        in  1                 core clock, 680 ps
``rst_n``      in  1     ``clk``     core reset, active low, at least 4 cycles
``in_tvalid``  in  1     ``clk``     input stream valid
``in_tready``  out 1     ``clk``     input stream ready
``in_tdata``   in  64    ``clk``     record payload
``in_tlast``   in  1     ``clk``     last beat of a record
``in_tuser``   in  11    ``clk``     [10:9] record kind, [8:0] record index, held for the record
``out_tvalid`` out 1     ``clk``     voxel stream valid
``out_tready`` in  1     ``clk``     voxel stream ready
``out_tdata``  out 64    ``clk``     two complex voxels, 16-bit I and Q each
``out_tlast``  out 1     ``clk``     last beat of a line
``out_tuser``  out 9     ``clk``     line (direction) index
``reg_clk``    in  1                 register clock, 5 ns, asynchronous to ``clk``
``reg_rst_n``  in  1     ``reg_clk`` register reset, active low, at least 4 cycles
``reg_req``    in  1     ``reg_clk`` four-phase request
``reg_we``     in  1     ``reg_clk`` write enable
``reg_addr``   in  16    ``reg_clk`` byte address
``reg_wdata``  in  32    ``reg_clk`` write data
``reg_ack``    out 1     ``reg_clk`` acknowledge
``reg_rdata``  out 32    ``reg_clk`` read data, valid with ``reg_ack``
``scan_en``    in  1                 scan shift enable, 0 in functional use
``test_mode``  in  1                 test mode, bypasses the reset synchronizers, 0 in functional use
``scan_in``    in  32                scan chain inputs, one for each of the 32 chains
``scan_out``   out 32                scan chain outputs
============== === ===== =========== ================================================================

Both streams follow AXI4-Stream: a beat moves on a rising edge of ``clk`` where valid and ready are both 1. Every
stream input is registered at the pin except ``out_tready``, which drives the load enables of the output registers
and of one skid register behind them, and the register of the line-sent count.

Input records
-------------

The record kind and index are taken from the first beat of a record. A record ends with the beat that carries
``in_tlast``.

===== ===================== ============= ====== ================================================================
Kind  Record                Index         Beats  Payload of beat b
===== ===================== ============= ====== ================================================================
0     echo                  channel 0-31  512    samples 4b to 4b+3 in bits [15:0], [31:16], [47:32], [63:48]
1     reference spectrum    element 0-31  512    bin b, I in [18:0], Q in [50:32], 19-bit signed; other bits unused
2     delays                direction     16     delays of elements 4b to 4b+3 in [15:0], [31:16], [47:32],
                            0-511                [63:48]; elements 0 to 31 transmit, 32 to 63 receive channels 0 to 31
3     shot marker           shot number   1      unused
===== ===================== ============= ====== ================================================================

Samples are 16-bit two's complement. A delay is unsigned, in 1/32 of a sample period.

A record has a length error when ``in_tlast`` comes before its last beat, or its last beat comes without
``in_tlast``. The record then runs on, as one bad record, to the next beat with ``in_tlast``. An echo or reference
record also has an error when its index is 32 or more, or when the same index has already arrived in the current
shot.

Shots
-----

A shot is a shot marker followed by its 32 echo and 32 reference records in any order, each index once. Delay
records belong to no shot.

* Echo and reference records are discarded (consumed without effect) when no shot is open or the open shot is
  invalid.
* An echo or reference record with an error makes the open shot invalid, and the lost-shot counter counts it once.
  A reference record is written as it arrives, so a bad one leaves part of its element overwritten. An echo
  record is transformed only when it ends correctly.
* The shot is complete when all 64 spectra are stored, the echo spectra once their FFT has written them.
* shot_open: from a taken shot marker until its form phase closes the shot or the next marker replaces it.
  shot_complete: the open shot is valid and holds all 64 spectra. An invalid shot is never complete and is
  never formed.
* A shot marker with a length error is discarded and leaves the open shot as it was.
* The end of a BIST run makes an open shot invalid and counts it lost once; its records are discarded until the
  next marker.
* A shot marker is held in the input buffer while the forward FFT holds any record, while a complete shot
  waits for the run command or is being formed (when delays are valid), while a formed line is still in the
  inverse FFT or the voxel output, and while BIST runs. When the marker is taken, an open shot that was not formed
  is counted lost (if it was not counted already), every stored flag is cleared, and the configuration in force
  (k0, output shift, first and last line) is copied for the new shot. A complete shot whose delays are invalid does
  not hold the marker, and is counted lost. The input buffer has two entries, so while a marker is held the
  stream stops with ``in_tready`` low after the marker and at most one further beat.
* Delay records are taken whenever the input is open, whatever the shot state. A good one (16 beats) is written in
  full after its last beat. A bad one writes nothing, clears the delays-valid flag and restarts the delay load.
  Delays become valid after 512 good delay records with indexes 0, 1, ... 511 in this order since the last clear.
  Other good records are stored but do not advance the load. While delays are valid, good records of any index
  are stored and leave them valid.
* The input is held off (``in_tready`` low) during the form phase and during BIST.

Form phase and voxel stream
---------------------------

The run command sets run-pending, and is refused only when the core is not ready. The form phase starts when run is
pending, the open shot is complete, the delays are valid and BIST is not running: form_busy rises and run-pending
clears on the fifth ``clk`` edge after the edge on which the last of these start conditions comes true (its STATUS
bit rises in the core), and ``in_tready`` is low from the sixth. With ``out_tready`` high, the first line's last
beat leaves 16,384 / C + 2,667 cycles after the last of the start conditions (10,859 at C = 2, 6,763 at C = 4), in
releases 2.0 and 3.0 alike (run 2026-12-24-form-probe). The lines from the shot's first line to its last are formed
in order; when the last line is below the first, the first line alone is formed. Each line leaves as 256 beats:
voxel 2t in bits [31:0] (I in [15:0], Q in [31:16]) and voxel 2t+1 in bits [63:32] of beat t, ``out_tlast`` on beat
255, and the line index on ``out_tuser`` for every beat. The form phase ends when the last line has left, and the
shot is then closed.

In steady state with ``out_tready`` high a line leaves every 16,384 / C cycles (4,096 at C = 4). Backpressure
stalls the line sequence and never drops or repeats a voxel.

Line latency in cycles is that of release 1.3 in every release: release 3.0 (``iwate_bf_fast``, 625 ps) adds no
pipeline stage, and its rewritten voxel output stage keeps one output register and one skid register behind the
four-entry buffer, loaded under the same conditions. A line still leaves every 8,192 cycles at C = 2, a slot
reaches the beam sum 8 cycles after its spectrum address, and with ``out_tready`` high a line's last beat leaves
within 2,629 cycles of its last bin (nine inverse-FFT stages of 263 cycles and the read-out of 256 beats, as the
specification derives). Only the cycle is shorter: 625 ps in place of 680 ps, so the same line latency is 8% shorter
in time.

Register port
-------------

A transfer is four-phase. The master raises ``reg_req`` with ``reg_we``, ``reg_addr`` and ``reg_wdata`` stable,
the block performs the access and raises ``reg_ack`` (read data valid with it), the master lowers ``reg_req``, and
the block lowers ``reg_ack``. ``reg_ack`` stays low while the register domain is in reset. Unknown addresses read
0 and ignore writes.

======= ================= ====== ===================================================================================
Address Name              Access Fields
======= ================= ====== ===================================================================================
0x0000  ID                RO     0x1BF00000 + 0x100 x revision + C (0x1BF00202 at C = 2 in release 1.3)
0x0004  COMMAND           WO     bit 0 run, bit 1 BIST start, bit 2 clear counters, bit 3 clear command_refused;
                                 reads 0
0x0008  STATUS            RO     bit 0 core_ready, 1 run_pending, 2 form_busy, 3 bist_busy, 4 bist_done,
                                 5 delays_valid, 6 shot_open, 7 shot_complete, 8 command_refused, 9 config_pending,
                                 10 bist_failed (release 1.3). shot_open: from a taken shot marker until its form
                                 phase closes the shot or the next marker replaces it. shot_complete: the open
                                 shot is valid and holds all 64 spectra. An invalid shot is never complete and is
                                 never formed.
0x0010  K0                RW     [9:0] first bin k0; a value above 512 is stored as 512; reset 0
0x0014  OUT_SHIFT         RW     [4:0] voxel shift; reset 0
0x0018  LINE_FIRST        RW     [8:0] first line of a shot; reset 0
0x001C  LINE_LAST         RW     [8:0] last line of a shot; reset 511
0x0020  LOST_SHOTS        RO     [15:0] shots lost
0x0024  PARITY_ERRORS     RO     [15:0] cycles with a spectrum parity failure
0x0028  SAT_FFT           RO     [15:0] split-pass bins with a clamp
0x002C  SAT_MATCH         RO     [15:0] matched bins with a clamp
0x0030  SAT_IFFT          RO     [15:0] butterflies with a clamp
0x0034  SAT_VOXEL         RO     [15:0] voxel beats with a clamp
0x0038  LINES_DONE        RO     [15:0] lines sent
0x0040  BIST_FAIL_LO      RO     fail flags of macros 0 to 31
0x0044  BIST_FAIL_HI      RO     [7:0] fail flags of macros 32 to 39
0x0048  BIST_CYCLES       RO     [16:0] core cycles of the last BIST run, start to done
0x004C  BIST_FIRST_FAIL   RO     first failing read of the last BIST run, as in Memory BIST results
======= ================= ====== ===================================================================================

The counters at 0x0020 to 0x0038 saturate at 65,535 and clear on reset of the core. The clear command clears 0x0020
to 0x0038; BIST_CYCLES keeps its count. Macros are numbered echo 0 to 7 (0 to 7), ref 0 to 7 (8 to 15), delay 0 to
7 (16 to 23), fft 0 to 7 (24 to 31) and ifft 0 to 7 (32 to 39).

The revision in ID bits [11:8] is 0 in release 1.0, 1 in releases 1.1 and 1.2 (0x1BF00102 at C = 2) and 2 in
release 1.3, so software can tell the metal revision apart. Release 1.0 has no BIST_FIRST_FAIL, and 0x004C reads 0
there as an unknown address. STATUS bit 10 reads 0 before release 1.3.

The register file lives in the ``reg_clk`` domain and works while the core is in reset. Status and counters are a
snapshot taken in the core, carried across as held data with a synchronized toggle, and renewed every 3 ``reg_clk``
cycles while the link is up, so a read returns a snapshot that the core took at most 6 ``reg_clk`` cycles before
the ``reg_clk`` edge that takes the read request.

Commands and configuration
--------------------------

A COMMAND write is acknowledged once the register domain has passed it to the crossing. Several command bits in one
write are carried out together. A command is not carried out, and command_refused is set, when the core is not
ready (in reset, or the crossing link not yet up after a reset of either side), and a BIST start is also refused
when the core takes it while BIST is not allowed or BIST already runs. BIST is allowed only with the core idle: the
parser between records with its input buffer empty (a held shot marker refuses the start), the form phase off, and
the forward FFT, the inverse FFT and the voxel output empty. Bit 3 clears command_refused at the write, whether or
not the core is ready; a refusal of another bit of the same write leaves it at 1.

Configuration registers cross to the core as one held word with a handshake, after every write and once after
every link-up, so the core never sees a mix of old and new bits. config_pending is 1 until the core holds the last
written word. The core uses the configuration it holds when a shot marker is taken, so a write during a shot
takes effect at the next shot.

Memory BIST results
-------------------

A BIST run tests all 40 macros with the March C- sequence of the specification (Memory BIST). When the run ends,
BIST_FAIL_LO and BIST_FAIL_HI take the fail flag of every macro and BIST_FIRST_FAIL takes the first failing read.
The three hold these values until the next run ends, so a read during a run returns the previous run's results,
and a core reset clears them. BIST_CYCLES counts during the run and holds its final count after it.

The first failing read is the earliest read of the march whose data differs from the expected pattern in any
macro. Where several macros fail in that read, the lowest macro number is recorded. A macro of fewer than 2,048
words skips the addresses beyond its depth, so the address always lies inside the macro named. After a run in
which no macro failed, BIST_FIRST_FAIL reads 0.

===== ========== ===================================================================
Bits  Field      Value
===== ========== ===================================================================
31    valid      1 when the run found a failing read
29:24 macro      0 to 39, numbered as in BIST_FAIL_LO and BIST_FAIL_HI
20    background 0 solid, 1 checkerboard
19:17 element    march element 1 to 5 (element 0 only writes)
10:0  address    word address of the failing read in that macro
===== ========== ===================================================================

The other bits read 0. The record reaches the register side in the status snapshot, so it may be as old as
the rest of the status.

In release 1.3 STATUS bit 10 (``bist_failed``) is the record's valid bit, 1 when the last run found a failing read.
It is cleared with the results, by a core reset or by the end of a run without a failure. It travels in the same
snapshot as ``bist_busy`` and ``bist_done``, so one STATUS read gives the three together. The new value is taken
with the run's results, which can be one snapshot before ``bist_busy`` falls. Every earlier read during the run
gives the previous run's value, or 0 if no run has ended since the core reset. After a register reset alone the bit
reads 0 with the rest of the core's status and comes back with the first snapshot after the link is up.

Go or no-go decision (release 1.3)
----------------------------------

The production test takes its decision from STATUS. A part passes when one STATUS read shows ``bist_done`` = 1
and ``bist_failed`` = 0, and an earlier STATUS read since the write of the BIST start showed ``bist_busy`` = 1.
Every other outcome is no pass, and ``bist_failed`` = 0 alone is never a pass, because it also reads 0 when no run
has ended.

========================================== ================================================ ====================
Case                                       STATUS after it (bist_busy, bist_done,           Decision
                                           bist_failed)
========================================== ================================================ ====================
BIST run without a failure                 1, 0, previous while it runs, then 0, 1, 0       pass
BIST run with a failure                    1, 0, previous while it runs, then 0, 1, 1       no pass
Core reset during a run                    0, 0, 0 once the reset shows in STATUS, and no   no pass, start again
                                           ``bist_done`` follows ``bist_busy``
Start refused (core not ready, or BIST not ``command_refused`` 1 and ``bist_busy`` never 1. no pass, clear the
allowed)                                   ``bist_done`` and ``bist_failed`` stay as the    refusal and start
                                           previous run left them, which is 0, 1, 0 after a again
                                           passing run
Read straight after the start write        the status before the start (0 and the previous  no pass on its own
                                           run's ``bist_done`` and ``bist_failed``), or 1,
                                           0, previous once the start's snapshot has
                                           arrived
Register reset alone after a failing run   0, 0, 0 until the first snapshot after the link  no pass
                                           is up, then 0, 1, 1
========================================== ================================================ ====================

A read that shows ``bist_busy`` = 1 with ``bist_failed`` already changed is still no decision, since only a read
with ``bist_done`` = 1 closes the run.

Resets
------

================================ ===============================================================================
Reset                            Effect
================================ ===============================================================================
``rst_n`` (core alone)           clears the core: shot state, stored flags, delays-valid, run-pending, the form
                                 phase, FFT and inverse-FFT state, voxel output, counters and BIST results,
                                 the first-failure record included.
                                 Store contents are kept but unusable until reloaded. The register file keeps
                                 its values, core_ready reads 0 until the link is up again, and status reads its
                                 reset values. After the link is up the configuration is sent again.
``reg_rst_n`` (register alone)   clears the register file to its reset values and the register side of every
                                 crossing. The core carries on (a form phase or a BIST run in progress
                                 completes); commands are refused until the link is up again, and the
                                 configuration defaults are then sent. The core's status bits, the counters
                                 and the BIST results read 0 until the first snapshot after the link is up,
                                 and then show the core's values.
both                             everything above
================================ ===============================================================================

Each reset pin is sampled by a two-stage synchronizer and registered once more, so a domain's logic is reset on
every rising edge of its clock from the fourth at which its reset pin is sampled low, up to and including the
third at which it is sampled high again. ``in_tready`` and ``out_tvalid`` are low on every edge at which the
logic behind them resets, and ``reg_ack`` is low on every edge at which the register domain resets, so no
transfer is taken or offered into reset; a beat accepted before that edge is lost with the reset. Both stream
ports may transfer in the first cycle after reset ends. A command crossing when either reset arrives is not
carried out after the reset.

Where requests meet
-------------------

================================================= ===============================================================
Case                                              Outcome
================================================= ===============================================================
BIST start while a record is in progress, a       refused, command_refused set, nothing changes
shot marker is held in the input buffer, the
form phase runs, or the FFT, inverse FFT or
voxel output holds data
BIST start while the last line waits under        refused; the line is sent intact when ``out_tready`` rises
``out_tready`` low
BIST after a loaded shot, then run                BIST clears the stored flags and delays-valid, makes the open
                                                  shot invalid and counts it lost once; its records are
                                                  discarded until the next marker; run stays pending and forms
                                                  nothing until a new shot and delays arrive
Run written before the shot is complete           stays pending; the form phase starts when the shot completes
Command written while the core is in reset        refused, command_refused set
Register write during a shot                      takes effect at the next shot marker
Shot marker while a complete shot waits for run   held until that shot has been formed and sent
Shot marker right after a bad record while an     held until the FFT is empty; the echo is not credited to the
echo is still in the FFT                          new shot
Record after an error in the shot                 echo and reference records discarded until the next marker;
                                                  delay records taken
Delay record while delays are being loaded        stored; advances the load only if its index is the next
out of order                                      expected one
Echo and reference records of one shot            order free
Core reset during a BIST run                      the run stops; the fail flags, BIST_CYCLES and
                                                  BIST_FIRST_FAIL read 0 once the link is up again
Register reset during a BIST run                  the run completes in the core; its fail flags and record
                                                  are read after the link is up
BIST start refused                                the previous run's fail flags and record stay as they were
BIST_FIRST_FAIL read during a run                 the previous run's record, or 0 if no run has ended since
                                                  the core reset
Two BIST runs back to back                        the first run's record reads until the second run ends,
                                                  then the second's (0 if it found no failure)
Register reads and writes on the register port    one at a time by the four-phase protocol; order free
================================================= ===============================================================
