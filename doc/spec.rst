iwate-bf specification
======================

iwate-bf is one slice of a frequency-domain 3D ultrasound beamformer. It takes the echo records of one
Walsh-coded shot from a 32-transmit, 32-receive matrix probe, turns each record into a spectrum, and forms 512 of
the volume's 4,096 lines by delay-and-sum in the frequency domain, matched filtering against the reference beam
and a 512-point inverse FFT. The signal chain and number formats follow "Three-Dimensional Ultrasound Imaging
Utilizing Hardware Accelerator Based on FPGA" (Satoh et al.), sections 4 and 7. The memory organization is this
block's own.

The block is one level, ``iwate_bf``, implemented and signed off flat on ASAP7 at 680 ps. It holds 40 SRAM macros,
memory BIST across all of them, full scan with clock gating, and three timing modes. The ports, record formats,
registers and the behaviour at every port are given in the interface description. This document gives the
function, the arithmetic, the memories, the pipeline, the test logic, the floorplan and the budgets, and derives
the main sizes.

Release 1.1 adds a record of the first failing read of a memory BIST run, made as a functional change on the final
layout of release 1.0. Everything else is as in release 1.0. Release 1.2 adds clusters of spare cells to the final
layout of release 1.1, so that a fix found after tape-out can be made in the metal layers alone. Its function is
that of release 1.1 (Spare cells). Release 1.3 fixes the STATUS read in metal alone on those spares (Metal change
of release 1.3), and release 2.0 lays release 1.3's function out again in a square slot of 390 um (Square slot of
release 2.0).

Parameters
----------

========================= ===================== ==========================================================
Name                      Value                 Meaning
========================= ===================== ==========================================================
``LANES`` (C)             2                     channel lanes; 4 is also legal, C must divide 8
``GROUPS`` (G)            32 / C = 16           channel groups accumulated per bin
``BINS``                  512                   in-band bins per spectrum and voxels per line
``DIRECTIONS``            512                   lines formed by the slice
``MACROS_PER_LANE``       8 / C = 4             echo, reference and delay macros owned by each lane
========================= ===================== ==========================================================

All are constants in the design package ``bf_pkg``. The choice of C follows the customer's sizing rule: after the
first synthesis and placement, C is the value that brings the placed standard cells (hold and repair buffers
included, taps and fill excluded) nearer 82,000. The run records give the counts. C = 2 is the lowest legal lane
count, so the planned size is the one measured at C = 2, about 93,000 placed cells (run 2026-12-21-trial-c2).

Clocks, resets and modes
------------------------

=========== ============ ======================================================================
Clock       Period       Use
=========== ============ ======================================================================
``clk``     680 ps       datapath, both streams, sequencer, memory BIST
``reg_clk`` 5 ns         register port, asynchronous to ``clk``
=========== ============ ======================================================================

In scan shift both clock ports are driven at 10 ns by the tester.

Each reset pin (``rst_n`` for ``clk``, ``reg_rst_n`` for ``reg_clk``) passes through a two-stage synchronizer of
plain flip-flops, and every register of that domain uses the synchronized reset synchronously. Assertion and
release are then timed paths, and every flip-flop can be a scan flip-flop, because ASAP7 has no scan flip-flop with
an asynchronous reset. The clock runs during reset, and a reset pulse must last at least four cycles of its own
clock. In ``test_mode`` the synchronizer is bypassed by its reset pin. Every clock gate is forced on while its
domain is in reset, so registers behind gates are reset too, and a macro's ``ce_in`` is low while its domain is in
reset.

The synchronizer's output is registered once more to give the reset that the domain's registers use. The
synchronizer output itself also reaches ``in_tready`` and ``out_tvalid``, flip-flops whose next state is 0 while
either is asserted, so both are low on every edge at which the logic behind them resets.

======== =========== ============= ========================= =========================
Mode     ``scan_en`` ``test_mode`` Collar BIST select        Clocks
======== =========== ============= ========================= =========================
func     0           0             0 by case analysis        ``clk`` 680 ps, ``reg_clk`` 5 ns
bist     0           0             free, timed               ``clk`` 680 ps, ``reg_clk`` 5 ns
shift    1           1             forced to the BIST side   both 10 ns
======== =========== ============= ========================= =========================

In ``func`` the select is held at 0 so that the reports show the functional memory paths alone. In ``bist`` the
select path and both multiplexer legs are timed.

Data flow
---------

================================ ======================================================================
Instance                         Function
================================ ======================================================================
``u_stream_in``                  input registers, skid buffer, record parser, shot state, write buses
``u_fft``                        memory-based 2,048-point real FFT on the eight 256x64 macros
``g_lane[L].u_lane``             phase generators, rotators, delay staging and delay registers, six collars
``u_rx_tree``, ``u_ref_tree``    C-input complex adder and accumulator over G groups
``u_match``                      complex multiplier B_R x conj(B_H)
``u_ifft``                       memory-based 512-point inverse FFT on the eight 128x64 macros
``u_voxel_out``                  voxel scaling, packing, output buffer, skid and east-pin registers
``u_seq``                        run command, form phase, line and bin loops, store arbitration
``u_counters``                   status counters
``u_regs``, ``u_reg_sync``       register file (``reg_clk``) and its crossings
``u_mbist``                      March C- controller for all 40 collars
================================ ======================================================================

A shot has a load phase and a form phase. In the load phase the parser hands echo records to the forward FFT,
which writes their in-band spectra into the echo store, writes reference spectra straight into the reference
store, and assembles delay records into the delay store. The form phase starts when the run command has been
given, the shot's 32 echo and 32 reference spectra are stored, and the delays are valid. For every direction the
lanes rotate each stored bin by the phase of its element delay, the trees sum the 32 channels of a bin, the
matching stage multiplies the receive beam by the conjugate reference beam, and the inverse FFT turns the 512
matched bins into the voxel line.

Arithmetic
----------

The model in model/ implements this section bit for bit, and the testbench compares every voxel with it.
``rnd(x, s)`` is ``floor((x + 2^(s-1)) / 2^s)`` for s of 1 or more, an arithmetic shift right that rounds half
up, and ``rnd(x, 0) = x``. ``sat(x, n)`` clamps to the n-bit two's complement range, and every clamp is a
saturation event. Twiddle and table values use ``round(v) = floor(v + 0.5)``.

Forward FFT
~~~~~~~~~~~

An echo record holds 2,048 samples x[n] of 16 bits. The block forms z[n] = x[2n] + j x[2n+1] for n = 0 to 1,023
and computes the 1,024-point complex DIT FFT in five radix-4 stages, input in base-4 digit-reversed order, output
in natural order. Stage s (0 to 4) has span q = 4^s. For each block base, a multiple of 4q, and each j from 0 to
q-1, the four words at a_m = base + j + m q (m = 0 to 3) are combined. With e = j (1024 / 4q):

* b_0 = x[a_0], and b_m = cmul14(x[a_m], m e) for m = 1 to 3, where cmul14(x, e) multiplies by
  C - jS with C = round(16384 cos(2 pi e / 1024)) and S = round(16384 sin(2 pi e / 1024)), giving
  re = rnd(xr C + xi S, 14) and im = rnd(xi C - xr S, 14).
* y_0 = b_0 + b_1 + b_2 + b_3, y_1 = b_0 - j b_1 - b_2 + j b_3, y_2 = b_0 - b_1 + b_2 - b_3,
  y_3 = b_0 + j b_1 - b_2 - j b_3, and x[a_m] = y_m.

The stages do not scale, and every value stays within 28 bits. A twiddle with e = 0 returns x exactly.

The split pass forms the bins k = k0 to k0 + 511 of the real 2,048-point transform. With A = Z[k] and
B = conj(Z[(1024 - k) mod 1024]), E = A + B and O = A - B. P is O multiplied by C2 - jS2, where
C2 = round(16384 cos(2 pi k / 2048)) and S2 = round(16384 sin(2 pi k / 2048)), rounded by 14 bits as above. The
bin is Xr = sat(rnd(Er + Pi, 8), 19) and Xi = sat(rnd(Ei - Pr, 8), 19). This is the spectrum scaled by 1/128,
since E - jP is twice the real transform's bin. k0 lies between 0 and 512.

Phase, sine and cosine
~~~~~~~~~~~~~~~~~~~~~~

A delay tau is unsigned, 16 bits, in 1/32 of a sample period. For bin k (11 bits), the phase is bits 15 to 6 of
(k tau) mod 2^16, a 10-bit fraction of a turn. The sine comes from a quarter-wave table
T[i] = round(2047 sin(2 pi i / 1024)) for i = 0 to 256. With quadrant p[9:8] and index i = p[7:0], the sine is
T[i], T[256 - i], -T[i] and -T[256 - i] in quadrants 0 to 3, and the cosine is the sine of p + 256 (mod 1024). Both
are 12-bit signed.

Rotation, beams and matching
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The receive rotator forms R e^(+j phase) from the echo bin R and the receive phase of its channel:
rr = rnd(Rr c - Ri s, 11) and ri = rnd(Rr s + Ri c, 11). The reference rotator forms H e^(-j phase) from the
reference bin H and the transmit phase of its element: hr = rnd(Hr c + Hi s, 11) and hi = rnd(Hi c - Hr s, 11).
Both results are 20-bit signed and cannot overflow, since the magnitude of a 19-bit bin times 2047 / 2048 stays
below 2^18.5.

The receive beam B_R is the sum of the 32 receive products of a bin and the reference beam B_H the sum of the 32
reference products, each 25 bits, which cannot overflow. The matching stage forms S = B_R conj(B_H), that is
Sr = Rr Hr + Ri Hi and Si = Ri Hr - Rr Hi, and stores Mr = sat(rnd(Sr, 12), 32) and Mi = sat(rnd(Si, 12), 32).

Inverse FFT and voxels
~~~~~~~~~~~~~~~~~~~~~~

The inverse FFT is a 512-point complex DIF radix-2 transform in nine stages, natural input order, with a scale of
1/2 in every stage, so that it computes the inverse transform normalized by 1/512. For stage s from 8 down to 0,
with h = 2^s, and every address a whose bit s is 0, u = x[a] and v = x[a + h]:

* x[a] = sat(rnd(u + v, 1), 32), each component.
* d = u - v, multiplied by W = C + jS with e = (a mod h)(256 / h), C = round(16384 cos(2 pi e / 512)) and
  S = round(16384 sin(2 pi e / 512)), so that x[a + h] = sat(rnd(dr C - di S, 15), 32) and
  sat(rnd(dr S + di C, 15), 32).

Output sample n is x[bitrev9(n)]. The voxel is I = sat(rnd(xr, shift), 16) and Q = sat(rnd(xi, shift), 16), with
the output shift of the shot (0 to 31).

Saturation counters count, once each, split-pass bins with a clamp (SAT_FFT), matched bins with a clamp
(SAT_MATCH), butterflies with a clamp (SAT_IFFT) and voxel beats with a clamp (SAT_VOXEL). PARITY_ERRORS counts the
cycles with a parity failure on a spectrum read, and the word is used as read.

Memories
--------

Every macro sits behind a wrapper and a BIST collar. The collar holds the test multiplexer on every macro input,
the BIST select register, a comparator on the read data, a sticky fail flag and a clock gate that clocks the macro
only in cycles that access it, because the fakeram views charge 1.35 pJ on every clock edge whatever ``ce_in`` is.

============== ==================== ===================================== ======================================
Instances      Macro                Contents                              Address
============== ==================== ===================================== ======================================
echo[0..7]     fakeram7_2048x39     echo spectrum of channel ch in echo   {ch[4:3], bin}
                                    macro ch mod 8
ref[0..7]      fakeram7_2048x39     reference spectrum of element e in    {e[4:3], bin}
                                    ref macro e mod 8
delay[0..7]    fakeram7_256x256     lane delay records, 16 delays a word  direction[7:0]
fft[0..7]      fakeram_256x64       two buffers of four banks, 1,024      bank by butterfly
                                    complex words of 32-bit I and Q
ifft[0..7]     fakeram7_128x64      two buffers of four banks, 512        bank by butterfly
                                    complex words of 32-bit I and Q
============== ==================== ===================================== ======================================

A spectrum word holds I in bits 18 to 0, Q in bits 37 to 19 and even parity of bits 37 to 0 in bit 38.

Lane L serves the channels and elements congruent to L modulo C, and in group g it reads channel and element
Cg + L, from echo and reference macro (Cg + L) mod 8. At C = 2 lane L owns echo and reference macros L, L + 2,
L + 4 and L + 6 and delay macros 4L to 4L + 3; at C = 4 it owns macros L and L + 4 and delay macros 2L and
2L + 1. Each cycle a lane reads one echo word and one reference word.

A lane's delay record for a direction holds the G transmit delays of its elements in fields 0 to G-1 and the G
receive delays of its channels in fields G to 2G-1, 16 bits each. At C = 2 that is 512 bits, two words read in
parallel: word w of directions 0 to 255 lies in delay macro 4L + w and of directions 256 to 511 in macro
4L + 2 + w. At C = 4 it is one 256-bit word, with directions 0 to 255 in delay macro 2L and 256 to 511 in
macro 2L + 1. The delay macros have no write mask, so a
record is assembled before it is written. The 16 beats of a delay record are broadcast to the lanes, each lane
takes its own fields into a staging register of 1,024 / C bits beside its delay macros, and after the last beat
all lanes write their words in one cycle. The delay word for the next line is read once during the current line and held in
the lane's next register, which becomes current at the first slot of the line.

The forward FFT loads a record into buffer 0 at digit-reversed addresses, and its five stages alternate between the
buffers, so that no single-port bank is read and written in one cycle. A complex word at address a lies in bank
(d0 + d1 + d2 + d3 + d4) mod 4 of its buffer, where d are the base-4 digits of a, so that the four words of a
radix-4 butterfly always lie in four banks. The inverse FFT uses one buffer per line in turn. The matching stage
fills one buffer while the other is transformed in place and read out.

Lane pipeline
-------------

The sequencer issues one slot a cycle, a bin and a channel group, in the order line, bin, group. The lane pipeline
counts its edges from the lane address register.

====== =====================================================================
Edge   Stage
====== =====================================================================
-1     sequencer slot register
0      lane address register, source select ahead of it; delay select and bin number of the phase path
1      macro captures the address through the test multiplexer; phase product register
2      read register with the bank select ahead of it; sine and cosine registers
3 to 5 rotator multiply, compress, final add and round
6      transport register at the tree input
7      tree sum of C products
8      accumulator
====== =====================================================================

The spectrum address to accumulated beam sum latency is therefore 8 cycles, within the limit of 10, and leaves
two cycles for the floorplan. Both latencies are constants in ``bf_pkg``, and assertions check that the sine and
cosine of a slot meet its read data, and that the lanes' products meet the sequencer's tags at the tree input.

Form phase and throughput
-------------------------

For each direction from the shot's first line to its last, bins run in the outer loop and channel groups in the
inner loop, so each tree accumulates all 32 channels of a bin in G cycles and a line takes 512 G = 16,384 / C
cycles, 8,192 at C = 2. Slots run with no gap between lines when the next line's inverse-FFT buffer is free, so
lines leave every 16,384 / C cycles in steady state. Backpressure on the voxel stream holds the next line's first
slot until its buffer is free, so a voxel is never dropped.

The forward FFT must accept an echo record at least every 4,096 cycles. It takes 2,990 cycles from the first load
cycle of a record (a first beat taken while the FFT holds the previous record waits in the input buffer) to its
last spectrum word: 512 load cycles, five radix-4 stages of 391 cycles each (a pair of butterflies every three
cycles on two complex multipliers, with the pipeline drain), and the split pass. The inverse FFT must transform and
read out a line within one line time. It takes 2,629 cycles from the last bin of a line to a free buffer with
``out_tready`` high (nine stages of 263 cycles and the read-out of 256 beats), well within the 8,192 cycles of a
line at C = 2.

Memory BIST
-----------

One march controller broadcasts address, operation and data background through pipeline registers to all 40
collars, so every macro is tested at once. A collar ignores addresses beyond its macro's depth and makes the write
pattern from the background bits. Bit i of the pattern at address a is ``invert XOR (checker AND ((i + a) mod 2))``.
The algorithm is March C- (up w0; up r0 w1; up r1 w0; down r0 w1; down r1 w0; up r0) with a solid and a
checkerboard background, 2 x 10 x 2,048 = 40,960 operations on the deepest macros plus the settling and pipeline
cycles, within the limit of 45,000 cycles.

The BIST select of every collar changes only while the datapath is idle, and the controller waits four cycles after
changing it before the first macro access, which an assertion checks. The BIST is granted only with the core idle:
the parser between records with its input buffer empty (a held shot marker refuses the start), the form phase off,
and the forward FFT, the inverse FFT and the voxel output empty. While it runs, ``in_tready`` is low and the form
phase cannot start. The BIST destroys the stores' contents, so its end clears every record-stored flag and the
delays-valid flag.

No gate stands in series on a functional path except the one test multiplexer at each macro input. Each macro
input is driven by one functional register through that multiplexer, and read data feeds its functional register
and the collar's comparator in parallel. The multiplexer select is the collar's select register OR ``scan_en``,
and the BIST-side ``ce_in`` is gated by ``scan_en``, so in scan shift every macro is deselected without a gate on
the functional leg.

First-failure record
~~~~~~~~~~~~~~~~~~~~

From release 1.1 the controller also records the first failing read of a run (BIST_FIRST_FAIL in the interface
description). The 40 sticky fail flags are registered at the controller, because they come from all over the die.
A priority encoder gives the lowest set flag, and the failing read is decoded from a count of operations, and both
are registered once more. The first cycle in which a registered flag is seen during the march or the drain loads
the record. The record passes to its output register with the fail flags at the end of the drain, and reads 0
there after a run without a failure. The settle cycles before the march clear every flag, so a flag seen from the
first march cycle on belongs to the current run. A start clears the record's valid bit, and the output register
keeps the previous run's record until the capture.

The decode rests on two properties: the march issues one operation every cycle, and every collar returns a read's
result after the same number of cycles. A read's fail flag is registered at the controller on the sixth edge after
the controller issues the read.

==== ===========================================================================
Edge Register
==== ===========================================================================
1    bus register at the controller
2    bus entry register of the unit (lane, forward FFT or inverse FFT)
3    macro read, with the compare enable and expected pattern registered beside it
4    partial compare register, one OR of 16 bits a part
5    sticky fail flag
6    fail flag register at the controller
7    lowest macro number and decoded read
8    record
==== ===========================================================================

Every unit has exactly one bus entry register and every macro the same collar, so the round trip is 6 cycles for
all 40 macros. The flags of one read therefore reach the OR and the priority encoder in the same cycle, and none
needs a delay register. A change to the bus or collar pipeline must keep the round trip equal for every collar and
change the decode with it.

The cycle count (BIST_CYCLES) is loaded with 1 as the start is taken and reads 1 to 4 during the four settle
cycles. Operation n of the run, counted from 0, is therefore issued while the count reads n + 5, and its flag is
in the controller's flag register while the count reads n + 11. The controller keeps the operation count
n = count - 11 in a counter of its own, loaded with -10 as the start is taken, so that the record needs no
subtraction. The counter is split into the step in a block of 2,048 operations and the block number, and the block
number steps on a flag registered one cycle ahead, so no carry runs the whole width. Each background takes ten
blocks (B = 20,480 operations), so the background is the block number divided by 10, and the block b within the
background and the step s within the block give the element and the address.

======= ========== ============== ========== ================================================
Element Order      Blocks b       Length     Address
======= ========== ============== ========== ================================================
0       w          0              2,048      s
1       r, w       1 and 2        4,096      (b - 1) x 1,024 + s / 2 rounded down, read at even s
2       r, w       3 and 4        4,096      (b - 3) x 1,024 + s / 2 rounded down, read at even s
3       r, w       5 and 6        4,096      2,047 less (b - 5) x 1,024 + s / 2 rounded down
4       r, w       7 and 8        4,096      2,047 less (b - 7) x 1,024 + s / 2 rounded down
5       r          9              2,048      s
======= ========== ============== ========== ================================================

A macro of fewer than 2,048 words ignores the operations at addresses beyond its depth, but each still takes its
cycle. The decode is then the same for every macro, and the recorded address is a word address of the macro that
failed.

If the decode took the operation after the failing read (a round trip one cycle longer than assumed), it would
name the write of the same word in elements 1 to 4, so only a first failure in element 5 shows that error. A
decode one cycle early names another word in every element. The reference model enumerates the march and checks
the decode of every read at depths 128, 256 and 2,048, and its test fails on a decode one cycle early or late.

The record fits the existing budgets:

- The flag of the last read of the march (n = 40,959) is in the flag register while the count reads 40,970, and
  the record is loaded at the end of count 40,971. The capture at the end of the drain (count 40,980) leaves
  9 cycles.
- The record does not change the march or its count: 40,985 cycles from start to done, and 41,059 cycles from
  the command write to done seen at the register port (run 2026-12-21-signoff-3), within the limit of 45,000.
- The record has 22 bits: valid, the macro (6 bits), the background, the element (3 bits) and the address
  (11 bits). The controller adds 146 ``clk`` flip-flops: the 40 flag registers, the 17 of the operation count,
  the 23 of the encoder and decode stage (with the watch and any-flag bits), the running record (22) and its output
  register (22), and the status snapshot's 22 bits. The register side adds 22 ``reg_clk`` flip-flops.
- The record joins the status word as bits 176 to 197, which grows from 176 to 198 bits. It crosses to
  ``reg_clk`` in the status snapshot as held data behind the synchronized toggle, like the rest of the status,
  so no new crossing scheme is added.

Scan and clock gating
---------------------

Every flip-flop is a scan flip-flop. There are 32 chains, stitched by placement after global placement and
balanced to within one flip-flop. The spare flip-flops of release 1.2 are scan flip-flops on no chain until a
metal change uses them (Spare cells). The ``reg_clk`` flip-flops sit at the head of one chain, with a lockup latch
where the chain changes clock, and no chain ends on a synchronizer's first stage. Clock gates (ICG cells with
``SE`` on ``scan_en``) stand behind one wrapper and gate each lane, the forward FFT, the inverse FFT, the trees,
the matching stage and each macro.

Floorplan
---------

The RTL is frozen. The core is 493.83 um by 318.06 um (9,145 sites by 1,178 rows, 157,068 um2) at 61.96% starting
utilization, as the floorplan stage measured it from the frozen RTL's synthesized area (run 2026-12-21-route-c2). The
die adds a margin of 2.16 um on each side, 498.15 um by 322.38 um. These are fixed settings of the floorplan from
now on, so a small RTL change moves the starting utilization a little and never the outline. The floorplan check
fails when the starting utilization leaves the range of 60% to 64%.

The macros cover 85,043 um2 (16 x 20.33 x 166.6 + 8 x 33.25 x 84 + 8 x 16.72 x 42 + 8 x 16.72 x 21.6). With the
planned 13,500 um2 of cells and 700 um2 of taps at 62% starting utilization the core is about 160,000 um2, or
about 490 um by 326 um at 3:2. The outline is fixed at RTL freeze from the measured cell area.

Data flow from west to east. Input pins are on the west edge, output pins on the east edge, and the register port,
scan, clock and reset pins on the south edge.

=========== =========== ======================================================================================
Band        Height      Contents
=========== =========== ======================================================================================
north       167 um      the 16 spectrum strips in one row, as eight facing pairs around 18.5 um channels
middle      about 60 um stream input at the west end, delay and transport registers, trees and matching at the
                        centre, inverse-FFT store, logic and output registers at the east end
south       about 84 um forward-FFT store and logic at the west end, then the delay macros in facing pairs
pin band    about 15 um register port, register-domain logic, BIST controller, scan ports
=========== =========== ======================================================================================

Lane L takes the width of its strips, in the order echo pairs, then reference pairs. At C = 2 a lane owns four
echo and four reference strips, paired as macros L and L + 4, and L + 2 and L + 6, so that each lane has two echo
channels and two reference channels; the receive rotator and phase generator sit in the echo channels and the
reference rotator and transmit phase generator in the reference channels, between the strips they read. At
C = 4 each lane has one echo pair (L and L + 4) and one reference pair. The strips face their
channel (orientation MY west of a channel, R0 east of it), so the read data leaves at the foot of the strip toward
the middle band. A pair is 20.33 + 18.5 + 20.33 = 59.2 um wide, so the row of eight is 473 um. Rows stop 2 um short
of a macro, and a row shorter than 14 um gets no tap, so every channel with rows is at least 18.5 um wide. The
delay pairs sit up to 100 um east of their lanes; their read is registered and happens once a line, so the offset
costs no cycle.

Power
-----

Standard-cell rails run on M1 and M2, the supply mesh on M8 and M9, and signals and clocks use M1 to M7 only. The
static drop is held within 3% per rail with every macro active at 1.8 mW for each 2048x39 or 256x256 macro and
0.7 mW for each smaller one. The supply is fed at bump sites, VDD and VSS each on a 50 um pitch, as points on the
M9 straps under each bump.

============================== =====================
Part                           Estimate at TT
============================== =====================
macros, stated figures         54 mW
macro clock pins, gated        48 mW
logic and clock tree           50 mW
total                          about 150 mW
============================== =====================

Timing budgets
--------------

============== =========================================== ==============================================
Interface      Budget                                      Inside the block at 680 ps
============== =========================================== ==============================================
input stream   270 ps input and output delay               390 ps after uncertainty, one register stage
voxel stream   440 ps output delay, 440 ps input delay on  220 ps after uncertainty, flip-flop to pin and
               ``out_tready``                              pin to load enable
register port  2.5 ns each way on 5 ns                     relaxed
scan ports     3 ns each way on 10 ns (shift)              relaxed
============== =========================================== ==============================================

Port budgets count from the mean clock arrival at the registers. The voxel output flip-flops sit at the east pins,
use the fast flavours and are clocked no later than the mean, because SS clock-to-output alone is 70 to 110 ps in
RVT. ``out_tready`` reaches only the load enables of the output registers and of one skid register behind them.
The four-entry voxel buffer pops into that stage whenever the skid register is free, so its pointers and count
never see the port. The 5% derates on the two clock paths take about 32 ps of the 220 ps, and the path from
``out_tready`` keeps 0.9 ps at SS (run 2026-12-21-signoff-3). Setup uncertainty is 20 ps and hold uncertainty 8 ps
on every clock. Setup is signed off at SS (0.63 V,
100 C), hold at SS and FF, with 5% OCV. The fakerams have a typical view only, so their arcs carry a 10% derate.
Every functional path into or out of a macro keeps 30 ps of setup slack at SS with the test logic in place.
Synthesis maps to RVT and LVT, SLVT is used only by repair on paths that need it, and at most 35% of cells are
SLVT.

Timing exceptions
-----------------

Each mode is set by the case analysis of the mode table in Clocks, resets and modes. Beside it, the constraints
hold the path exceptions below. A count is the number of endpoints of the paths that the exception matches, with
a false path lifted while it is counted. The counts were measured with the flow's extraction on the layout of run
2026-12-21-signoff-3 by ``make exception-reports``. The layout column is the constraint set that the flow
repairs against, with ``scan_en``, ``test_mode`` and the collar selects free. A dash marks a mode without the
exception.

================================== ============================================== ===== ===== ===== ======
Exception                          Reason                                         func  bist  shift layout
================================== ============================================== ===== ===== ===== ======
max delay 680 ps from ``scan_in``  scan data moves only in shift, and the bound   32    32    \-    32
                                   keeps the scan wires short
max delay 680 ps to ``scan_out``   as for ``scan_in``                             32    32    \-    32
max delay 680 ps from the resets   the reset pins are asynchronous and reach the  2     2     \-    1,229
                                   synchronizers, and every register of their
                                   domain in ``test_mode``
hold false from the resets         the synchronizer absorbs a hold miss           2     2     \-    1,281
max delay 680 ps, clk to reg_clk   the clocks are asynchronous, and each          183   183   \-    183
                                   crossing enters a synchronizer or is held
                                   data that a synchronized signal qualifies
max delay 680 ps, reg_clk to clk   as for clk to reg_clk                          43    43    \-    43
hold false, clk to reg_clk         hold between asynchronous clocks has no        183   183   \-    183
                                   meaning
hold false, reg_clk to clk         as for clk to reg_clk                          43    43    \-    43
hold false, reg_clk to 42 D pins   every flip-flop takes SI in shift, but the     \-    \-    42    \-
                                   timer still checks D with SE held at 1
hold false, resets to the first    as for the 42 D pins                           \-    \-    2     \-
stages of their synchronizers
================================== ============================================== ===== ===== ===== ======

The shift exception names the D pins of the ``clk`` registers that take ``reg_clk`` data: the first stages of the
five synchronizers into ``clk``, the configuration shadow (``cfg_first``, ``cfg_k0``, ``cfg_last``, ``cfg_shift``),
``run_command``, ``bist_start``, ``clear_command`` and the command result. Their checks would fail by up to 113 ps
at SS, because the ``reg_clk`` tree reaches its registers well before the ``clk`` tree reaches these. Every other
hold check between the clocks stays in shift. The scan path through the lockup latch keeps 81.8 ps of hold into the
latch and 5,012 ps out of it at FF, and the 269 endpoints from ``clk`` into ``reg_clk`` keep at least 115.6 ps. In
``func`` and ``bist`` the reset pins reach only the first stages of their synchronizers, because the test-mode
bypass is built from library cells whose select is held at 0. In the layout set, with ``test_mode`` free, they
reach every register of their domain.

The counts are those of release 1.0. Release 1.1 adds the 22 ``reg_clk`` copies of the first-failure record as
endpoints of the exceptions between ``clk`` and ``reg_clk``, and sign-off counts 1,172 excepted endpoints for it
against 1,084 (runs 2026-12-21-eco1-signoff and 2026-12-21-signoff-3).

The exception report (``make exception-reports``) takes the paths of each exception from the exception as the
constraints set it, files they source included. It names each exception and case analysis from a list of its
own, keyed by the command as written, and stops before any figure when the constraints set one that the list
does not hold, set a listed one in another mode, or lack one that the list gives for the mode. The commands
watched are ``set_false_path``, ``set_multicycle_path``, ``set_max_delay``, ``set_min_delay``,
``set_disable_timing`` and ``set_case_analysis``. ``make exception-reports-selftest`` runs it on a copy of the
constraints with a false path from ``out_tready`` and a case analysis on ``rst_n`` added and the hold exception
of the resets taken out, and passes only when the report names all three and gives no figure. It did so on the
release 1.0 layout in run 2026-12-21-exceptions, where the figures of every mode matched those of the report
before the change.

Spare cells
-----------

Release 1.2 (``iwate_bf_eco2``) places clusters of spare cells in the final layout of release 1.1, so that a fix
found after tape-out can be made by a change of the metal and via layers alone. Its function, RTL and testbench
are those of release 1.1, and no cell, net or wire of the release 1.1 layout moves.

Every cluster holds the same 22 spares and two tie-low cells.

======== ========= ======================== ======= ====================================
Function Instances Cell                     Flavour Input pins on the tie nets
======== ========= ======================== ======= ====================================
``dff``  0 and 1   ``SDFHx1_ASAP7_75t_R``   RVT     8 (``CLK``, ``D``, ``SI``, ``SE``)
``nand`` 0 to 3    ``NAND2x1_ASAP7_75t_L``  LVT     8
``nor``  0 to 3    ``NOR2x1_ASAP7_75t_L``   LVT     8
``aoi``  0 and 1   ``AOI22x1_ASAP7_75t_L``  LVT     8
``oai``  0 and 1   ``OAI22x1_ASAP7_75t_L``  LVT     8
``xor``  0         ``XOR2x2_ASAP7_75t_L``   LVT     2
``xnor`` 0         ``XNOR2x2_ASAP7_75t_L``  LVT     2
``inv``  0 to 3    ``INVx2_ASAP7_75t_L``    LVT     4
``buf``  0 and 1   ``BUFx4_ASAP7_75t_L``    LVT     2
``tie``  0 and 1   ``TIELOx1_ASAP7_75t_R``  RVT     none, their outputs drive the tie nets
======== ========= ======================== ======= ====================================

A metal change cannot give a placed cell another flavour or size, so each was chosen once, for the use a spare is
most likely to have:

- The flip-flop is the design's own, the RVT ``SDFHx1``, which is 10,893 of the 13,657 flip-flops of release 1.1.
  A spare that a fix later joins to a chain and a clock leaf then meets the same scan, hold and clock rules as the
  flip-flops around it. It is RVT because the design's flip-flops are, and their hold budget was closed on them.
- The logic spares are LVT. Synthesis maps to RVT and LVT and leaves SLVT to repair. A fix in metal usually lands
  on logic that closed without it and adds up to 40 um of new wire, so the faster of the two synthesis flavours is
  taken. An SLVT spare would leak for the life of the part even when it is never used, and would count toward the
  35% limit on SLVT cells.
- The gates are of size x1, except the XOR and XNOR. In this library their x2 cell is the smaller one, and it is
  also the one that the design mostly uses. The fractional sizes (``x*p*``) are barred in this design, so
  ``BUFx2`` is the smallest buffer. The spare inverter is ``INVx2`` and the spare buffer ``BUFx4``, a larger drive
  than ``BUFx2``, so that either can drive a new wire of up to 40 um.
- The tie cell's output is a constant and is never timed, so it takes the lowest-leakage flavour. Each cluster
  has two, so that each drives about 25 of the cluster's 50 input pins on a short local net.

Naming and ties
~~~~~~~~~~~~~~~

The clusters are numbered from 0, and their cells are named ``spare_<c>_<function><n>`` with c the cluster and n
as in the table, so ``spare_17_nand3`` is the fourth NAND gate of cluster 17. Every input pin of every spare, the
flip-flops' ``CLK``, ``D``, ``SI`` and ``SE`` included, is on one of the cluster's tie nets, ``spare_<c>_lo0`` or
``spare_<c>_lo1``. These are driven only by the ``L`` pins of ``spare_<c>_tie0`` and ``spare_<c>_tie1``. Every
output is left open, and every spare and tie cell is do-not-touch. The spare flip-flops are clocked by nothing and
sit on no scan chain, so the 32 chains and the clock trees are those of release 1.1.

Cluster sites
~~~~~~~~~~~~~

Every placed standard cell of the design must lie within 40 um (Manhattan) of a cluster's centre, the centre of
the bounding box of the cluster's cells. Fill and decap cells are not counted. The 40 um is the longest new wire
that a fix is expected to need, and the sizes above are chosen to drive it.

The sites are found by querying the floorplan, and a cluster takes free sites of the release 1.1 layout only.

=========== ============================================================================ ===========================
Band        Clusters                                                                     Count
=========== ============================================================================ ===========================
north       four up each channel between the spectrum strips and up the column east of   36
            the last strip, 9 columns
middle      two rows, at a quarter and three quarters of the band's height, 14 a row     28
            about 35 um apart along it
south       two up each channel between the FFT and delay macros and in the logic east   16
            of the last delay macro (two columns there), 7 channels
pin band    one every 35 um along the pin band's logic, the register port, register      14
            crossings and BIST controller among it
reach       one more where the band sites leave a cell beyond 36 um                      1
all                                                                                      95
=========== ============================================================================ ===========================

The spacings follow from the reach. A channel is 167 um tall and 18.5 um wide, and four clusters along it stand
about 42 um apart, so no cell of the channel is more than about 21 + 9 = 30 um from a centre. In the middle band,
52 um tall, the two rows leave a cell at most 17.5 um along the band and 13 um across it from a centre, 30.5 um
in all. A site goes to the nearest bin of 2 um by 8 rows that lies wholly in rows, away from macros and
blockages, with a third of its row length free and at most half of its M2 and M3 tracks in use; two sites of
the middle band fall on inverse-FFT macros and move 10.6 and 20.3 um. The stage plans with 36 um, so that
legalization leaves a margin under 40 um.

The reach check (``make check-spare-reach``) measures the distance from every placed standard cell to the nearest
cluster centre on the final DEF, and fails above 40 um. It is part of ``make checks-eco2`` and of CI. In release
1.2 the farthest cell is a tap cell at the east edge of the south band, 34.32 um from a centre (run
2026-12-22-eco2).

Spare stage
~~~~~~~~~~~

``make eco2`` reads the final layout of release 1.1 in ``build/eco1/final`` and writes release 1.2 to
``build/eco2/final``, with its layout database, DEF, netlist, GDS, picture, release 1.1's scan chain report
(``chains.txt``, which the scan shift check follows), the chain writer's description of the layout
(``chain_description.txt``) and the spare list (``spares.csv``). The stage runs these steps:

1. The fill cells are removed.
2. The spares and tie cells of every cluster are created at its site and legalized into free sites, with every
   released cell locked. A spare whose pins would meet released M1, or a flip-flop whose own M2 would meet
   released M2, takes the nearest free site within 20 um that does not.
3. The tie nets are routed in a scratch session, read from a DEF in which every released net, the clock nets
   included, is held as special wiring that the router does not touch. A spare whose pins the held wires shut
   in, or whose tie wire the router cannot clear of them, moves a few sites and the tie nets are routed again.
   Only the wiring of the tie nets, and the places of the moved spares, are copied back into the layout.
4. Fill is inserted again, and the GDS, the picture, the chain description and the spare list are written.

An incremental route into the finished layout would also move neighbouring wires and clock trunks. In release
1.1 sign-off counted 2,010 rerouted nets for the 1,682 that the ECO stage drew again, and the clusters near the
voxel output stage sit beside the ``out_tready`` path, which holds the worst setup and hold slack. The router keeps
the released layer range (M2 to M7 for signals), because a lower top layer on a routed database stops the router
at the old guides of the released nets. The tie nets are short and take the low layers by themselves. The stage
reports setup and hold slack before fill.

============================== =================================================================
Figure of the stage            Run 2026-12-22-eco2
============================== =================================================================
clusters, cells added          95, 2,280 (24 a cluster)
tie nets, tie pins             190, 4,750
released cells moved           0; no released wire changed
router violations              0 in the scratch route, 0 in the final layout with fill
layers of the tie nets         M1 (pin access) to M5; none on M6 or M7
setup slack before fill        +1.63 ps (the stage's extraction; +1.64 ps at the start)
hold slack at FF before fill   +4.96 ps (the stage's extraction; +4.96 ps at the start)
============================== =================================================================

Checks of the spares
~~~~~~~~~~~~~~~~~~~~

The chain writer, the floorplan check and the scan shift simulation count the flip-flops named ``spare_*`` apart
from the others. A spare flip-flop must be on no chain and have every input on its cluster's tie net, and every
other flip-flop keeps the chain rules of release 1.1. Each of the three has a self-test in
``make checks-eco2-selftest``, which gives it a copy of the release 1.2 design with a spare left untied and one
with a spare put on a chain, and passes only if the check fails on both (4 of 4 passed
on the layout of run 2026-12-22-eco2, the reach check's self-test among them).

Sign-off and budgets
~~~~~~~~~~~~~~~~~~~~

Release 1.2 has a sign-off configuration of its own, ``signoff/iwate_bf_eco2.toml``, with the same locked limits as
``iwate_bf``. Its frozen table starts from the final layout of release 1.1 and keeps the ports, pins, pin order,
outline, placement, clock tree, logic and netlist. The 2,280 spare and tie cells are its only exceptions, each by
name. The tie nets are not named: sign-off's frozen check counts them with the cells that they tie, and refuses a
name that matches no change of its own. The spares touch no released net, and a released path may lose at most
1 ps against release 1.1.

=================================== ============================================= ==============================
Target                              Limit                                         Release 1.2
=================================== ============================================= ==============================
cells added                         the planned spare and tie cells,              2,280
                                    2,280
cells moved                         0                                             0
nets rerouted                       the tie nets alone, 190                       190
worst setup at SS                   at least +1.7 ps (release 1.1: +2.7 ps on     +2.726 ps, ``out_tready``
                                    ``out_tready``)
worst hold at FF                    at least +6.8 ps (release 1.1: +7.8 ps)       +7.811 ps, ``out_tready``
reach                               at most 40 um                                 34.32 um
scan chains                         those of release 1.1, 32 of 426 and 427       32 of 426 and 427, shifted
=================================== ============================================= ==============================

The figures of the last column come from the run of record of release 1.2 (run 2026-12-22-eco2-signoff), and the
reach from ``make checks-eco2`` in that run.

Metal change of release 1.3
---------------------------

Release 1.3 (``iwate_bf_eco3``) is release 1.2 with one fix made in the metal and via layers alone. STATUS bit 10
reads ``bist_failed``, the valid bit of the held first-failure record, and ID reads revision 2. The interface
description gives both and the production test's go rule. The RTL change is ``eco/03-rtl.patch``, applied after
release 1.1's patches to copies of ``rtl/``, and its testbench change is ``eco/04-bench.patch``. The patched RTL
is synthesized only as the reference of the equivalence check.

The valid bit is already held in the register domain as part of the status snapshot, so the change is the read
data logic of bits 8, 9 and 10 and adds no flip-flop, crossing or core logic. In release 1.2's netlist the next
state of each ``reg_rdata`` bit is the read value while a read is accepted and its own value otherwise, and the
decode of the read data register already carries the nets that the fix needs.

================= ============================================================== ===============================
Net               Function                                                       Loads in release 1.2
================= ============================================================== ===============================
``eco1__066048_`` no read accepted this cycle (low when a read is taken)         23
``eco1__028470_`` address is not ID (0x0000)                                     3
``eco1__028461_`` address is not STATUS (0x0008)                                 10
``eco1__030698_`` the first-failure record's valid bit, from its inverter       3
================= ============================================================== ===============================

With r the read enable, s and i the STATUS and ID selects and v the valid bit, the new next states are
``d8' = d8 & ~(r & i)``, ``d9' = d9 | (r & i)`` and ``d10' = d10 | (r & s & v)``, where d is release 1.2's next
state. The valid bit is taken from the inverter that feeds the BIST_FIRST_FAIL read, not from the flip-flop's
``QN``, which also drives the next scan input of its chain.

Change list
~~~~~~~~~~~

The change list (``eco/03-change.txt``) gives each new gate with its function, its input and output nets and the
pin it drives. The metal stage takes for each gate the nearest free spare of that function in release 1.2's spare
list to the pin it drives, measured between pin centres, so gates that drive a released pin are placed first and
the gates that drive them after. Inputs that a gate does not use stay on the tie net. The eight gates use two
OAI22, two NAND2, one NOR2 and three inverters, which fit the spares of one cluster, and the query took them from
clusters 43 and 44.

============== ======== ================ =========================================== ===============================
Gate           Function Spare            Inputs                                      Drives
============== ======== ================ =========================================== ===============================
rdata8_mask    OAI22    spare_43_oai0    A1 read enable (low), A2 ID select (low),   rdata8_out/A
                                         B1 d8
rdata8_out     INV      spare_43_inv2    A ``eco3_rdata8_n``                         ``reg_rdata[8]`` D
rdata9_old     INV      spare_44_inv0    A d9                                        rdata9_set/B1
rdata9_set     OAI22    spare_44_oai0    A1 read enable (low), A2 ID select (low),   ``reg_rdata[9]`` D
                                         B1 ``eco3_rdata9_old_n``
rdata10_read   NOR2     spare_43_nor0    A read enable (low), B STATUS select (low)  rdata10_fail/A
rdata10_fail   NAND2    spare_43_nand1   A ``eco3_status_read``, B valid bit         rdata10_out/B
rdata10_old    INV      spare_43_inv3    A d10                                       rdata10_out/A
rdata10_out    NAND2    spare_43_nand2   A ``eco3_rdata10_old_n``,                   ``reg_rdata[10]`` D
                                         B ``eco3_failed_read_n``
============== ======== ================ =========================================== ===============================

The OAI22 gates use their fourth input tied low, so that ``OAI22(a, b, c, 0) = ~((a | b) & c)``.

Metal stage
~~~~~~~~~~~

``make eco3`` reads release 1.2's final layout in ``build/eco2/final`` and writes release 1.3 to
``build/eco3/final``. It runs these steps:

1. The rebuilt release 1.2 is checked against the committed fingerprint of release 1.2's final layout
   (``eco/release-1.2.fingerprint.toml``), and the stage stops on any difference.
2. The change list is mapped onto spares, and their used inputs are cut off the tie nets and connected, with the
   driven pins. No cell is added, removed, moved or resized, and fill stays.
3. The changed nets are routed in a scratch session read from the DEF, with every other net held as special
   wiring, as for the tie nets of release 1.2. They are the 8 new nets, the 4 released nets that gain sinks, the
   3 released next-state nets whose load moves from the flip-flop to a spare, and the 4 tie nets of the two
   clusters, 19 in all. Each is routed whole on M2 to M4, and every one but the tie nets keeps twice the normal
   spacing.
4. Their wires are copied into the layout, and every other cell and wire is compared with the base. The router
   checks the whole layout, and the spare list is written again with each used spare's release and nets.

A released net that only gains sinks would ideally keep its wiring and get a branch. The router gives a branch
from held wiring no clean start, so those four nets are routed whole and counted as rerouted. The double
spacing follows from the first sign-off timing of the change, in which the new wires' coupling onto the core
reset tree cost one endpoint 2.6 ps of setup at SS. On M2 to M4 the largest coupling that the new wires add to a
released net is 0.22 fF, against 0.76 fF with the released layer range to M7. The metal stage's run record gives
each step.

The released wires of the seven rerouted released nets reach M7, so their removal changes M5 to M7 as well, and
the mask set of release 1.3 is the twelve layers from V1 to M7. M1 is unchanged by shapes, since its new shapes lie
inside the pins.

The GDS of releases 1.2 and 1.3 is compared layer by layer by shapes (``make compare-gds``). Every layer that
is not a routing metal or via from M1 up, named from the kit's layer map, must be equal, and the changed metal and
via layers are the fix's mask set.

Checks of the metal change
~~~~~~~~~~~~~~~~~~~~~~~~~~

The chain writer, the floorplan check, the scan shift check and the reach check read release 1.3's spare list. A
spare marked as used by release 1.3 is a live cell that must match its listed nets and stay off the chains, and
every other spare keeps the rules of release 1.2. Each check fails on a used spare that the list gives as free and
on a free spare left untied (``make checks-eco3-selftest``). The reach check then measures the distance to the
nearest cluster that still holds a free spare of each function.

Three comparisons with release 1.2 join release 1.3's own checks (``make checks-eco3``):

- ``make check-fingerprint`` compares the rebuilt release 1.2 with the committed fingerprint: digests of the cell
  placement, the netlist connections, the spare list and the shapes of each GDS layer. It passes on a copy of the
  GDS with its cells renamed and reordered, and fails on a base with one spare moved by a site.
- ``make compare-gds`` compares the GDS of both releases layer by layer by shapes and lists the mask set. It
  fails on a GDS with one spare moved and on a layer that the kit's map does not name. The GDS merge writes the
  macros' placement blockages on 31/0, which the map leaves unnamed, so that layer is declared and compared as a
  base layer.
- ``make compare-slack`` compares the per-endpoint slack of the two sign-off runs (``sta.tsv`` of each mode, SS
  for setup and FF for hold). Every endpoint under 50 ps in release 1.2 may lose at most 1 ps, and an endpoint
  missing in release 1.3 fails. It fails on a report with one endpoint made 2 ps worse.

``make compare-selftests`` runs the three self-tests.

Square slot of release 2.0
--------------------------

Release 2.0 (``iwate_bf_square``) is the same slice in a square slot of at most 390 um by 390 um, for a chip
floorplan that stacks the slices in two columns. Its function, RTL and testbench are exactly those of release 1.3:
``rtl/`` with the release 1.1 and 1.3 patches of ``eco/``, and ``tb/`` with their bench patches, so ID reads
0x1BF00202 in both layouts. It is a new layout from RTL (``make square``, build folder ``build/square``), with
synthesis, scan and clock gating as in release 1.0. Releases 1.0 to 1.3 keep the 3:2 outline at 62% and build from
the same checkout. The pin sides are those of release 1.0.

Cells by unit
~~~~~~~~~~~~~

The first synthesis of the patched sources gave 87,658 cells and 12,038 um2 of standard cells (``make
square-units``). Synthesis keeps the register names but not the hierarchy of the logic, so each unnamed gate is
counted with the nearest named cell that it feeds, or else with the one that drives it.

========================================= ====== ========== =====================================================
Unit                                      Cells  Area (um2) Place
========================================= ====== ========== =====================================================
``u_fft``                                 22,496 3,046      FFT channel of the north row, west end of the middle
                                                            band
``u_ifft``                                12,892 1,765      inverse-FFT channel and the rows above its stacks
``u_delay_store``, both lanes             11,343 1,612      the delay channel of each lane
rotators, both lanes                      16,227 2,080      strip channels and the middle band
phase generators, both lanes              3,527  410        strip channels
collars of the echo and reference stores  3,209  440        strip channels
lane registers, both lanes                3,989  639        middle band
``u_match``                               4,189  568        middle band, centre
``u_voxel_out``                           2,477  389        middle band, east end
``u_stream_in``                           1,776  295        middle band, west end
``u_rx_tree``, ``u_ref_tree``             1,253  179        middle band, centre
``u_seq``, ``u_counters``                 1,277  192        middle band
``u_reg_sync``, ``u_regs``, ``u_mbist``,  3,000  420        pin band
resets
========================================= ====== ========== =====================================================

From the scan netlist to the routed layout the cell area grows by about a fifth (12,038 um2 to about 14,800 um2 in
run 2026-12-23-square-route), so the table is scaled by 1.23 where it sizes a region.

Outline and rows
~~~~~~~~~~~~~~~~

Each lane's eight strips form one row of four facing pairs, 4 x (20.33 + 18.5 + 20.33) = 236.64 um. Lane 0's row is
the north row and lane 1's the south row. Both face the middle band, where the transport registers of the two
lanes meet the trees. The south row is mirrored about the x axis (MX, and R180 for the macro west of a channel), so
that its read data leaves at the foot of each strip toward the middle band, as in the north row.

Every fakeram has its signal pins on one edge and blocks M1 to M4, so every pair of stacks faces an 18.5 um channel
with rows, and back-to-back macros abut under a placement blockage.

========== ===================================================================================== =========
Row        West to east                                                                          Width
========== ===================================================================================== =========
north      forward-FFT store, two stacks of four 256x64 macros around its channel (51.94 um);    373.58 um
           lane 0's four strip pairs (236.64 um); lane 0's delay macros, two stacks of two
           around their channel (85.00 um)
south      lane 1's delay macros (85.00 um), next to the input that brings the delay records;     373.58 um
           lane 1's four strip pairs (236.64 um); inverse-FFT store, two stacks of four 128x64
           macros around its channel (51.94 um), beside the output stage
========== ===================================================================================== =========

With 2 um between each row end and the core edge the core is 6,993 sites wide, 377.622 um. The height is the most
rows that fit the slot, 1,428 rows or 385.56 um (390 um less the 2.16 um margin on each side is 385.68 um). The die
is 381.942 um by 389.88 um, 148,912 um2. The north row hangs from the top of the core: the FFT stacks are
4 x 42 + 3 x 0.192 = 168.58 um high, the strips 166.6 um and the delay stacks 2 x 84 + 0.192 = 168.19 um. The south
row stands on the pin band. The inverse-FFT stacks (86.98 um) stand at its foot, so the 51.9 um by 81 um of rows
above them join the east end of the middle band, beside the voxel output stage.

=========== ======================= ===================================================================================
Band        Height                  Contents
=========== ======================= ===================================================================================
north row   168.79 um               as above
middle band 38.33 um                stream input and parser at the west end, transport registers, trees and matching
                                    at the centre, inverse-FFT logic, voxel buffer, skid and output registers at the
                                    east pins
south row   168.18 um               as above
pin band    10.26 um, 38 rows       register port, register-domain logic, BIST controller, scan ports; the 2 um
                                    halo of the south row included
=========== ======================= ===================================================================================

The floorplan stage measures the middle band between the macros, 180.60 um to 218.93 um. It holds 34.3 um of rows
after the two halos, about 12,800 um2, for the units that the table gives it (2,260 um2, 2,780 um2 after growth),
the part of the forward FFT that its channel cannot hold (the channel has 14.5 um of rows over 168 um, 2,440 um2,
for 3,750 um2 after growth). Each strip channel has the same 2,440 um2 of rows for its two collars (about 140 um2
after growth) and the rotator and phase logic that the placer puts beside them. No region is full, so the bands and
channels, not the area, are what the floorplan is judged on: global routing of the placed design overflowed by one
track on one edge (run 2026-12-23-square-floorplan).

The core is 145,596 um2. Macros (85,043 um2), the synthesized cells (12,038 um2) and taps (498 um2) give a
starting utilization of 67.02%, which the settings state as 67% with a band of 2% either side. The floorplan
check fails a starting utilization outside 65% to 69%, a die wider or taller than 390 um or larger than
152,100 um2, a north macro that does not stand R0 or MY or a south macro that does not stand MX or R180, and a macro
whose pin edge leaves the core or faces no rows (``make check-floorplan-square``, self-test
``make check-floorplan-square-selftest``).

The derivative has its own floorplan, band and spare-site scripts and settings (``flow/square/``): the release
scripts assume one row of strips in the north band, which would invert the middle band's range and find no channel
for the spare sites. Every other stage runs the release script unchanged, with the derivative's settings and
procedures read after the release ones.

Power of release 2.0
~~~~~~~~~~~~~~~~~~~~

The supply grid is that of the earlier releases (rails on M1 and M2, joining straps on M5, the mesh on M8 and M9),
drawn over the new core, and the bumps stand on the 50 um pitch over the new die: 128 feed points on the M9 straps
for VDD and 98 for VSS. With every macro active at its stated figure, sign-off's static drop is 1.383% on VDD and
1.410% on VSS, under the 3% per rail. The form-phase power at TT is 121.42 mW, 79.23 mW of it in the macros,
against release 1.3's 120.70 mW (run 2026-12-23-square-signoff). Both rest on the macros' stated figures and are
estimates.

Timing of release 2.0
~~~~~~~~~~~~~~~~~~~~~

The clocks, modes, port budgets, derates and exceptions are those of the earlier releases, and the clock root is the
``clk`` pin at the centre of the south edge. The paths from ``out_tready`` into the voxel output stage bind as in
release 1.0: of the 240 ps between the port's input delay and the clock edge, the derates on the two clock paths
take about 32 ps and the logic from the pin, which synthesis of the patched RTL maps into an ``OR3x1`` and a
buffer tree to 141 load enables, about 115 ps. Two post-route stages of the derivative close them. The 75 skid
registers, whose hold from the port keeps about 16 ps at FF, are clocked one ``BUFx12f`` later than the tree, and
the flip-flops that capture under 20 ps go to SLVT where hold through them keeps 5 ps. The registers that take
only inputs are clocked 10 ps ahead of the mean, not 15, and the pads for the hold of the port's short paths stand
on the branches of the port's nets, not on the port's own net.

==================================== ======================================= ==================================
Figure at sign-off                   Limit or aim                            Release 2.0
==================================== ======================================= ==================================
setup at SS, ``func`` and ``bist``   no negative slack                       +2.658 ps, ``out_tready`` into
                                                                             ``line_sent_pulse``
setup at SS, ``shift``               no negative slack                       +4.742 ns
hold, every mode and corner          no negative slack                       +6.410 ps at FF
voxel port paths at SS               aim of 20 ps (release 1.3: +3.9 ps)     ``out_tready`` +2.658 ps (missed),
                                                                             outputs +84.6 ps
port registers against the mean      at most 30 ps                           12.4 ps at SS
functional macro paths, SS           at least 30 ps                          97.4 ps, ``bist`` 94.0 ps
==================================== ======================================= ==================================

The figures come from run 2026-12-23-square-signoff, the macro paths from ``make checks-square`` with sign-off's
extracted parasitics at SS.


1.6 GHz grade of release 3.0
----------------------------

Release 3.0 (``iwate_bf_fast``) is a faster speed grade of release 2.0: the same slice, function, ports, register map
and ID (0x1BF00202) in the same square slot, with ``clk`` at 625 ps (1.6 GHz) at SS, 0.63 V, 100 C with 5% OCV,
and hold at SS and FF. ``reg_clk`` stays 5 ns and the shift clock 10 ns, the uncertainties 20 ps for setup and
8 ps for hold. The port budgets stay in picoseconds, because the routes outside the block do not change with its
clock: 270 ps on the input stream, 440 ps on the voxel stream, which leaves 185 ps inside the block, and 2.5 ns on
the register port. It is built by ``make fast`` into ``build/fast`` from ``rtl/`` with the patches of release 1.1
and 1.3 and a fifth patch, ``eco/05-rtl.patch``, applied to a copy; ``rtl/`` itself is unchanged.

Period
~~~~~~

An access time does not scale with the clock, so a functional macro path loses the whole change of period.
Release 2.0's worst macro paths at SS were 97.4 ps in ``func`` (inverse-FFT read data out) and 94.0 ps in ``bist``
(into the forward-FFT store). The ``bist`` path is the bound: it keeps 94.0 - 55 = 39.0 ps at 625 ps and reaches
the 30 ps floor at 616 ps, while the ``func`` path keeps 42.4 ps. 625 ps is the fastest round grade that the macro
paths allow with their test multiplexers in place and without re-timing the macro interfaces, with 9 ps to spare on
a layout placed afresh; the collars and their paths therefore stay as they are.

The constraints take the core period from one setting, ``core_period_ps`` (680 unless a design's period file sets
it; ``constraints/fast/period.sdc`` sets 625), and every bound that stands for one core period follows it: the
scan-input and scan-output bounds, the reset bounds and the two clock-crossing bounds. The grade's mode files in
``constraints/fast/`` read the period file and then the shared mode file.

Pipeline and latencies
~~~~~~~~~~~~~~~~~~~~~~

The trial of release 1.3's sources at 625 ps (run 2026-12-23-fast-trial) placed within 1.7 ps of the period, and
after the clock tree every failing endpoint started at ``out_tready``; no logic unit failed. No pipeline stage is
added. The spectrum address to beam sum latency stays 8 cycles (limit 10), the sequencer's alignment counts are
unchanged, a line still takes 512 G = 8,192 cycles at C = 2, and the line latency in cycles is that of release
1.3: the grade's output stage keeps one output register and one skid register behind the buffer, loaded under the
same conditions. Its unit bench and proof check that every beat leaves once, in order and by the stream's rules;
that the two output stages are equivalent cycle for cycle was not proved here. The forward FFT's complex multipliers were the thinnest logic of the
trial (+7.1 ps routed); they were left as they are, and the layout closes them (the table of run
2026-12-23-fast-route).

Voxel output stage
~~~~~~~~~~~~~~~~~~

In release 2.0 ``out_tready`` passed an input buffer and four gates before the output registers, because synthesis
merged the load enable with the reset and the valid terms. The fifth patch rewrites the output stage of
``bf_voxel_out`` so that the port reaches every output register through its fanout buffers and one select cell:
each of the 74 bits of ``out_tdata``, ``out_tlast`` and ``out_tuser`` has an instantiated ``AO22x1`` that takes
``out_tready`` and its complement as selects, and the value for each case (``take`` and ``hold``) comes from
registers a cycle ahead, with the reset folded into both. ``out_tvalid``, the skid register's valid flag and
``line_sent_pulse`` use the same form on kept nets. The skid register's data loads on a pop while ``out_tvalid``
is high, off the port's path. The complement of ``out_tready`` is one inverter shared by all select cells, so the
``hold`` side of each select passes one inverter more than the ``take`` side; ASAP7 has no multiplexer cell that
selects on one polarity.

Cells by unit
~~~~~~~~~~~~~

The first synthesis of the grade's sources for 625 ps gave 87,011 cells and 11,892 um2 of standard cells (``make
fast-units``), against release 2.0's 87,658 cells and 12,038 um2 at 680 ps.

========================================= ======= ========== ==========
Unit                                      Cells   Area (um2) Release 2.0
========================================= ======= ========== ==========
``u_fft``                                 22,177  2,990      22,496
``u_ifft``                                13,450  1,810      12,892
``u_delay_store``, both lanes             11,326  1,603      11,343
rotators, both lanes                      15,155  1,950      16,227
``u_match``                               4,031   548        4,189
``u_voxel_out``                           2,709   409        2,477
========================================= ======= ========== ==========

Outline and starting utilization
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The grade uses release 2.0's outline, rows, channels, bands, macro places, pin sides and clock root unchanged: the
die is 381.942 um by 389.88 um and its height cannot grow (review case 33). The core is 145,596 um2. Macros
(85,043 um2), the grade's synthesized cells (11,892 um2) and taps (498 um2) give a starting utilization of 66.92%,
within 2% of the 67% that the settings state, so the floorplan check holds the grade to the same band, 65% to 69%
(``make check-floorplan-fast``). Cells that do not fit the middle band go to the channel rows nearest their unit,
as the placer puts them; no macro row moves.

Timing of release 3.0
~~~~~~~~~~~~~~~~~~~~~

The voxel ready path bounds the grade. The input delay of ``out_tready`` counts from the mean clock arrival at the
registers, and the timer gives that reference path no reconvergence credit against the capturing register, so the
5% derates fall on both whole clock paths, about 330 ps at SS and 230 ps at FF: about 55 ps of setup and hold
together out of the 185 ps that the budget leaves. With the uncertainties, the scan flip-flop's setup and hold, the
port's buffer tree and the select cell, each register that the port reaches keeps a window of 7 to 12 ps between
setup at SS and hold at FF. The 20 ps aim on both sides would need 40 ps; the grade keeps it on the output side and
misses it on the input side (review: the plan's estimate of +30 ps at 625 ps held for the outputs only).

The layout shares the window out in the grade's own settings and post-route stage: the output registers stand 6 ps
ahead of the mean in the tree, and the late stage (``flow/fast/late.tcl``), between the flavours and the final
stage, gives the cells after the output registers and the repair's hold pads on the port's paths a faster
threshold flavour, the leaf buffers of registers short of setup a slower one (a higher threshold slows a cell much
more at SS than at FF), faster cells to scan-input paths under 30 ps, and a slower gate before D to registers under
8 ps of hold where their setup keeps 5 ps. No wire changes in that stage, and it keeps every register that the port
reaches at its flavour, since the final stage's return to LVT looks at setup alone and an LVT capture flip-flop
takes about 4 ps more setup and 2 ps more hold. Run 2026-12-23-fast-route gives the builds and figures, run
2026-12-23-fast-signoff sign-off's.

A second post-route stage of the grade, ``late_wires`` (``flow/fast/late_wires.tcl``), between the late and final
stages, makes the two changes that need wires: each placed cell keeps its place, and only the nets whose pins change
are routed again (run 2026-12-23-fast-late-wires).

- Scan hand-over. Chain 0 carries the ``reg_clk`` flip-flops at its head and hands over to ``clk`` through the
  lockup latch ``scan_lockup_0``. Release 1.0's stitch keeps a synchronizer's first stage off the end of a chain
  but not off the end of that segment, and at this grade's placement the segment ended on the register reset's
  first stage, ``u_reg_rst_sync.stage1``, which then fed the latch outside shift. The stage swaps it with the
  flip-flop before it (``stage2``), so the first stage feeds only ``stage2`` and a scan input that scan enable
  holds off. The chain report that the scan check and the hand-off read is traced from the layout again.
- Skid clock buffer. Release 2.0's skew stage clocks the skid registers through a ``BUFx12f``. Where one of them
  keeps less hold from ``out_tready`` at FF than the late stage's hold aim, the buffer takes the size of its flavour
  that fits its place and leaves the most of the smaller of setup over 5 ps and hold over 8 ps; ``skid_valid``'s
  buffer became a ``BUFx3``. A clock buffer's delay grows less from FF to SS than a gate's before D, so this buys
  hold for about one ps of setup each, where a slower gate costs three. Sign-off's extraction reads that clock
  branch about 5 ps later at FF than the flow's.
