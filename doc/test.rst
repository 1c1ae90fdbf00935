iwate-bf BIST and scan pin description
======================================

The block is tested in two ways. A memory BIST tests all 40 SRAM macros at once, at the functional clock, and
is started and read through the register port. Full scan covers every flip-flop of the logic. Each is a scan
flip-flop on one of 32 chains, which the tester shifts at 10 ns with every macro deselected. The spare flip-flops
of release 1.2 are not part of the logic and stay outside the chains until a metal change uses them.

Test ports
----------

=============== ==== ===== ========================================================================
Port            Dir  Width Use
=============== ==== ===== ========================================================================
``scan_en``     in   1     shift enable of every scan flip-flop and every clock gate, which also
                           deselects every macro
``test_mode``   in   1     makes the reset pins reach the registers directly, past their
                           synchronizers
``scan_in``     in   32    chain inputs, bit i for chain i
``scan_out``    out  32    chain outputs, bit i for chain i
``clk``         in   1     core clock
``reg_clk``     in   1     register clock
``rst_n``       in   1     core reset, active low
``reg_rst_n``   in   1     register reset, active low
``reg_*``       both       register port, which starts the BIST and returns its result
=============== ==== ===== ========================================================================

The test pins and clocks take these values in each mode.

========= =========== ============= ============================ ============== ==========================
Mode      ``scan_en`` ``test_mode`` ``clk``, ``reg_clk``         ``rst_n``,     Other inputs
                                                                 ``reg_rst_n``
========= =========== ============= ============================ ============== ==========================
func      0           0             680 ps (625 ps in release    released       the parent's traffic
                                    3.0), 5 ns
bist      0           0             680 ps (625 ps in release    released       register port in use,
                                    3.0), 5 ns                                  streams idle
shift     1           1             one 10 ns clock on           1              0 in the shift check
                                    both pins
========= =========== ============= ============================ ============== ==========================

Change ``scan_en`` and ``test_mode`` only while both clocks are stopped. They are constants in every timing
mode, so no path from them is timed.

Memory BIST
-----------

One March C- controller (up w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0, up r0) drives every collar at once,
first with a solid and then with a checkerboard background. Each collar ignores the addresses beyond its
macro's depth, compares the read data with the expected pattern and keeps a sticky fail flag for its macro.
The run takes 40,960 operations on the deepest macros.

A BIST start is taken only when the core is ready and idle: the parser between records with its input buffer empty
(a held shot marker refuses the start), the form phase off, and the forward FFT, the inverse FFT and the voxel
output empty. Otherwise it is refused and sets command_refused. While the BIST runs, ``in_tready`` is low and a
start is refused. The march destroys the contents of every store, so at its end the stored-record flags and
delays-valid are cleared, and the delays and the shot must be loaded again.

Registers
~~~~~~~~~

======= ================ ====== ============================================================================
Address Name             Access Fields used by the BIST
======= ================ ====== ============================================================================
0x0000  ID               RO     [11:8] revision, 0 in release 1.0, 1 in releases 1.1 and 1.2, 2 in release
                                1.3
0x0004  COMMAND          WO     bit 1 BIST start, bit 3 clear command_refused
0x0008  STATUS           RO     bit 0 core_ready, bit 3 bist_busy, bit 4 bist_done, bit 8 command_refused,
                                bit 10 bist_failed (release 1.3)
0x0040  BIST_FAIL_LO     RO     bit n is the fail flag of macro n, for macros 0 to 31
0x0044  BIST_FAIL_HI     RO     [7:0], bit n is the fail flag of macro 32 + n
0x0048  BIST_CYCLES      RO     [16:0] ``clk`` cycles of the last run, start to done, counting during a run
0x004C  BIST_FIRST_FAIL  RO     bit 31 valid, [29:24] macro, bit 20 background, [19:17] element, [10:0]
                                word address of the first failing read (release 1.1)
======= ================ ====== ============================================================================

A fail flag of 1 means that its macro read at least one word that differed from the pattern. Status and
results are a snapshot from the core, which the interface description bounds in age. BIST_FAIL_LO and
BIST_FAIL_HI keep the result of the previous run until the new run ends, and a core reset clears them.

In release 1.1 BIST_FIRST_FAIL names the first read of the run that failed in any macro, by its macro, background
(0 solid, 1 checkerboard), march element (0 to 5, in the order above) and word address in that macro. Where
several macros fail first in the same read, it names the lowest macro number. It follows the fail flags' rules,
reads 0 after a run without a failure, and is defined fully in the interface description (Memory BIST results).
In release 1.0, 0x004C reads 0.

Sequence
~~~~~~~~

===== ====== ====================== =========== =========================================================
Step  Access Address                Data        Purpose, or the value to wait for
===== ====== ====================== =========== =========================================================
1     write  0x0004 COMMAND         0x00000008  clear command_refused
2     read   0x0008 STATUS                      repeat until bit 0 (core_ready) is 1 and bit 8
                                                (command_refused) is 0
3     write  0x0004 COMMAND         0x00000002  BIST start
4     read   0x0008 STATUS                      repeat until bits 4:3 are 01 (running, done cleared)
5     read   0x0008 STATUS                      repeat until bits 4:3 are 10 (done)
6     read   0x0040 BIST_FAIL_LO                fail flags of macros 0 to 31
7     read   0x0044 BIST_FAIL_HI                fail flags of macros 32 to 39
8     read   0x0048 BIST_CYCLES                 cycle count of the run
9     read   0x004C BIST_FIRST_FAIL             first failing read, release 1.1
===== ====== ====================== =========== =========================================================

Done must be seen within the specification's 45,000 ``clk`` cycles of the write of step 3. If STATUS bit 8
(command_refused) becomes 1 at step 4, the start was refused, and the sequence starts again at step 1 once the
block is idle.

The controller counts 40,985 cycles from the start to done, which BIST_CYCLES returns: 1 for the start, 4 to
settle the select, 40,960 operations, 16 to drain the pipeline and 4 to hand the macros back. Done is seen at
the register port 41,059 ``clk`` cycles after the command write of step 3 (bench ``mbist``, run
2026-12-21-signoff-3, on the RTL and on the final netlist), because the command and the status each cross between the clocks and STATUS is polled.

In release 1.3 the test program takes its go or no-go decision from STATUS. It keeps the STATUS reads of steps 4
and 5, and the part passes when the read that ends step 5 shows bit 10 (bist_failed) at 0 after a read of step 4
has shown bit 3 (bist_busy) at 1. Any other outcome is no pass. Bit 10 alone is no pass, because it also reads 0
after a refused start, after a core reset during the run and on a read that comes before the start's snapshot, and
the interface description (Go or no-go decision) gives the outcome of each case. Steps 6 to 9 remain for
diagnosis. Release 1.3 changes only combinational read logic, in metal, and takes no spare flip-flop into use, so
the 32 chains of release 1.1, their lengths of 426 and 427, the lockup latch, the shift sequence and the scan
chain description are unchanged.

Fail flags
~~~~~~~~~~

Each macro is ``SCOPE.u_collar.g_sram.u_sram.u_macro``, with the scope of the table.

============ === ===== ======= ================ ===========================================
Register     Bit Macro Store   Cell             Scope
============ === ===== ======= ================ ===========================================
BIST_FAIL_LO 0   0     echo 0  fakeram7_2048x39 ``g_lane[0].u_lane.u_echo_store.g_macro[0]``
BIST_FAIL_LO 1   1     echo 1  fakeram7_2048x39 ``g_lane[1].u_lane.u_echo_store.g_macro[0]``
BIST_FAIL_LO 2   2     echo 2  fakeram7_2048x39 ``g_lane[0].u_lane.u_echo_store.g_macro[1]``
BIST_FAIL_LO 3   3     echo 3  fakeram7_2048x39 ``g_lane[1].u_lane.u_echo_store.g_macro[1]``
BIST_FAIL_LO 4   4     echo 4  fakeram7_2048x39 ``g_lane[0].u_lane.u_echo_store.g_macro[2]``
BIST_FAIL_LO 5   5     echo 5  fakeram7_2048x39 ``g_lane[1].u_lane.u_echo_store.g_macro[2]``
BIST_FAIL_LO 6   6     echo 6  fakeram7_2048x39 ``g_lane[0].u_lane.u_echo_store.g_macro[3]``
BIST_FAIL_LO 7   7     echo 7  fakeram7_2048x39 ``g_lane[1].u_lane.u_echo_store.g_macro[3]``
BIST_FAIL_LO 8   8     ref 0   fakeram7_2048x39 ``g_lane[0].u_lane.u_ref_store.g_macro[0]``
BIST_FAIL_LO 9   9     ref 1   fakeram7_2048x39 ``g_lane[1].u_lane.u_ref_store.g_macro[0]``
BIST_FAIL_LO 10  10    ref 2   fakeram7_2048x39 ``g_lane[0].u_lane.u_ref_store.g_macro[1]``
BIST_FAIL_LO 11  11    ref 3   fakeram7_2048x39 ``g_lane[1].u_lane.u_ref_store.g_macro[1]``
BIST_FAIL_LO 12  12    ref 4   fakeram7_2048x39 ``g_lane[0].u_lane.u_ref_store.g_macro[2]``
BIST_FAIL_LO 13  13    ref 5   fakeram7_2048x39 ``g_lane[1].u_lane.u_ref_store.g_macro[2]``
BIST_FAIL_LO 14  14    ref 6   fakeram7_2048x39 ``g_lane[0].u_lane.u_ref_store.g_macro[3]``
BIST_FAIL_LO 15  15    ref 7   fakeram7_2048x39 ``g_lane[1].u_lane.u_ref_store.g_macro[3]``
BIST_FAIL_LO 16  16    delay 0 fakeram7_256x256 ``g_lane[0].u_lane.u_delay_store.g_macro[0]``
BIST_FAIL_LO 17  17    delay 1 fakeram7_256x256 ``g_lane[0].u_lane.u_delay_store.g_macro[1]``
BIST_FAIL_LO 18  18    delay 2 fakeram7_256x256 ``g_lane[0].u_lane.u_delay_store.g_macro[2]``
BIST_FAIL_LO 19  19    delay 3 fakeram7_256x256 ``g_lane[0].u_lane.u_delay_store.g_macro[3]``
BIST_FAIL_LO 20  20    delay 4 fakeram7_256x256 ``g_lane[1].u_lane.u_delay_store.g_macro[0]``
BIST_FAIL_LO 21  21    delay 5 fakeram7_256x256 ``g_lane[1].u_lane.u_delay_store.g_macro[1]``
BIST_FAIL_LO 22  22    delay 6 fakeram7_256x256 ``g_lane[1].u_lane.u_delay_store.g_macro[2]``
BIST_FAIL_LO 23  23    delay 7 fakeram7_256x256 ``g_lane[1].u_lane.u_delay_store.g_macro[3]``
BIST_FAIL_LO 24  24    fft 0   fakeram_256x64   ``u_fft.g_memory[0]``
BIST_FAIL_LO 25  25    fft 1   fakeram_256x64   ``u_fft.g_memory[1]``
BIST_FAIL_LO 26  26    fft 2   fakeram_256x64   ``u_fft.g_memory[2]``
BIST_FAIL_LO 27  27    fft 3   fakeram_256x64   ``u_fft.g_memory[3]``
BIST_FAIL_LO 28  28    fft 4   fakeram_256x64   ``u_fft.g_memory[4]``
BIST_FAIL_LO 29  29    fft 5   fakeram_256x64   ``u_fft.g_memory[5]``
BIST_FAIL_LO 30  30    fft 6   fakeram_256x64   ``u_fft.g_memory[6]``
BIST_FAIL_LO 31  31    fft 7   fakeram_256x64   ``u_fft.g_memory[7]``
BIST_FAIL_HI 0   32    ifft 0  fakeram7_128x64  ``u_ifft.g_bank[0]``
BIST_FAIL_HI 1   33    ifft 1  fakeram7_128x64  ``u_ifft.g_bank[1]``
BIST_FAIL_HI 2   34    ifft 2  fakeram7_128x64  ``u_ifft.g_bank[2]``
BIST_FAIL_HI 3   35    ifft 3  fakeram7_128x64  ``u_ifft.g_bank[3]``
BIST_FAIL_HI 4   36    ifft 4  fakeram7_128x64  ``u_ifft.g_bank[4]``
BIST_FAIL_HI 5   37    ifft 5  fakeram7_128x64  ``u_ifft.g_bank[5]``
BIST_FAIL_HI 6   38    ifft 6  fakeram7_128x64  ``u_ifft.g_bank[6]``
BIST_FAIL_HI 7   39    ifft 7  fakeram7_128x64  ``u_ifft.g_bank[7]``
============ === ===== ======= ================ ===========================================

Worked example
~~~~~~~~~~~~~~

The bench starts the march this way on a good block (test ``mbist``) and with a stuck bit in the macro models
(test ``mbist_fault``). In the failing case bit 5 of every word of ref macro 3
(``g_lane[1].u_lane.u_ref_store.g_macro[1]``) is stuck at 1, so that macro alone fails. The bench's own run puts
that bit in word 2002 alone (Bench cases of the first-failure record). In the last column bit 0 of every macro is
stuck at 0.

=============== ============== ===================== =====================
Register        Passing        Ref macro 3 failing   Every macro failing
=============== ============== ===================== =====================
BIST_FAIL_LO    0x00000000     0x00000800            0xFFFFFFFF
BIST_FAIL_HI    0x00000000     0x00000000            0x000000FF
BIST_CYCLES     0x0000A019     0x0000A019            0x0000A019
BIST_FIRST_FAIL 0x00000000     0x8B020000            0x80040000
=============== ============== ===================== =====================

BIST_CYCLES is 40,985 in every case, since the march runs to its end whatever it finds. While the march runs
the bench reads STATUS 0x009 (core_ready and bist_busy). After the run it expects STATUS 0x111 (core_ready,
bist_done and command_refused, with config_pending masked), because it writes a second start while the first
runs and sees it refused. In release 1.3 the two failing cases read STATUS 0x511, with bit 10 (bist_failed) set.

BIST_FIRST_FAIL is the release 1.1 value, which the reference model's march gives for the same faults. Ref macro 3
is macro 11 and fails first at the read of word 0 in element 1 of the solid background. With bit 0 stuck at 0
every macro fails first at the read of word 0 in element 2, and macro 0 is named.

Bench cases of the first-failure record
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The release 1.1 testbench plants faults in the macro models and computes the fail flags and BIST_FIRST_FAIL that
they must give by walking the March C- order of the specification. Nothing it expects is read back from the
design. The models select their macros by a part of the instance path, as the bench does, so the same plusargs
work in the RTL and in both netlists.

=============================== ==================================================================================
Plusargs                        Fault
=============================== ==================================================================================
``+stuck_macro=PATH``           bit ``+stuck_bit`` of every macro whose path contains PATH reads ``+stuck_value``
``+stuck_word=N``               the stuck bit is in word N alone, instead of every word
``+flip=PATH:WORD:BIT:CYCLE``   bit BIT of word WORD is inverted once, CYCLE ``clk`` periods after time 0 (a
                                falling edge); up to eight flips separated by commas
=============================== ==================================================================================

A flipped bit fails at the next read of its word, unless a write of the word comes first. Access i of a march
comes no earlier than i cycles after the command write, and no later than i + 40 cycles after the start that the
cycle of done and BIST_CYCLES imply, the 40 cycles covering the settling and the bus pipeline. A flip within
these bounds of an access of its word stops the run with an error, and a flip that fails no march fails a check,
so that a flip moved out of its window by a change of timing is never a quiet pass.

========================== ============================================================= ============
Run and march              Faults and events                                             Expected
========================== ============================================================= ============
``mbist``, first           none                                                          0x00000000
``mbist``, second          flips of word 85 of macros 13, 22, 29 and 38 between its       0x8D140055
                           writes in element 1 and its reads in element 2 of the
                           checkerboard background, and of word 1500 of macro 4 before
                           element 5 of that background
``mbist``, third           none, started straight after the second                       0x00000000
``mbist_fault``, ref       bit 5 of word 2002 of macro 11 stuck at 1                     0x8B0207D2
``mbist_fault``, all       bit 0 of every macro stuck at 0                               0x80040000
``bist_guard``             bit 40 of word 118 of macro 33 (128 x 64) stuck at 0          0xA1040076
``config``                 bit 130 of word 237 of macro 19 (256 x 256) stuck at 1,       0x930200ED
                           march after the formed shot
``reset_core``, first      flip of word 2000 of macro 7 before its read in element 4     0x870807D0
``reset_core``, second     flip of word 127 of macro 35 (128 x 64) before element 3      0xA306007F
``reset_core``, third      flip of word 2047 of macro 14 between its write in element 4  0x8E1A07FF
                           and the last read of the march, in element 5 of the
                           checkerboard background
``reset_core``, fourth     core reset 6,000 cycles into the march                        0x00000000
``reset_reg``              bit 21 of word 1965 of macro 5 stuck at 0, register reset     0x850407AD
                           12,000 cycles into the march
``marker_hold``            bit 32 of word 218 of macro 31 (256 x 64) stuck at 0          0x9F0400DA
========================== ============================================================= ============

A single-macro stuck bit sits in one word near the top of its macro, so that the first failure names a high
address at each of the four depths. The stuck bit in every word of every macro gives address 0.

Every march must also give the fail flags of its faults (macros 4, 13, 22, 29 and 38 in the second ``mbist``
march) and a BIST_CYCLES within the 45,000-cycle limit. Through the third ``mbist`` march and the second and
third ``reset_core`` marches every read of BIST_FIRST_FAIL must show the previous record. Such a read counts
while a BIST_CYCLES read made after it is still below the 40,960 operations, because the march may end between
the two reads.

The record must read 0 at power-up, while the core is in reset, in the first ``reg_clk`` cycle after the core
reset of ``reset_core`` and after its link is up, and in the first cycle after each register reset of
``reset_reg``. After the register reset in mid-march the core finishes the march, and the record of that march is
read once the march ends and again after a second register reset with the block idle. At the end of
``reset_reg`` a write to 0x004C leaves the record as it was, and 0x0050 reads 0 as an unknown address. Every run
of the release 1.1 bench expects ID 0x1BF00102, and every run of the release 1.3 bench expects 0x1BF00202.

On release 1.0's RTL with only the ID raised to revision 1, every run with a failing march fails its record
checks, because 0x004C reads 0 there.

Bench cases of bist_failed (release 1.3)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The release 1.3 testbench keeps every STATUS read since the last write of a BIST start and applies the go rule to
them, as the test program does. The cases run within the twelve runs of release 1.1.

======================================== ============================== =============================================
Case                                     Runs                           Expected
======================================== ============================== =============================================
Passing march                            ``mbist`` first and third      bit 10 at 0 in the read that first shows
                                                                        bist_done, go rule pass
March with a fault                       every other march that ends    bit 10 at 1 in that read, no pass
Read straight after the start write      every march except the first   the status before the start or the run going
                                         of ``mbist`` and               on, with the previous bit 10, and no pass on
                                         ``mbist_fault``                its own
Core reset during a march                ``reset_core`` fourth          bist_busy, bist_done and bist_failed at 0
                                                                        after it, no pass
Start refused in core reset              ``reset_core``                 BIST bits at 0 with command_refused, no pass
Start refused in mid-record after the    ``mbist``, ``mbist_fault``     bist_done and the last march's bit 10
marches                                                                 unchanged, bist_busy never 1, no pass
Start refused with the parser, FFT or    ``bist_guard``, ``config``,    BIST bits at 0, no pass
form phase busy                          ``lost_shot``
Register reset alone in mid-read after a ``reset_reg``                  STATUS read in the first ``reg_clk`` cycle
failing march                                                           after it gives BIST bits at 0, then bist_done
                                                                        and bit 10 come back together, no pass
Core reset alone with a record streaming ``reset_core``                 STATUS read in the first ``reg_clk`` cycle
in                                                                      after it completes with the BIST bits at 0
                                                                        while the input takes beats again
ID                                       every run                      0x1BF00202
======================================== ============================== =============================================

Every march also gives the previous run's bist_failed in each read that shows bist_busy, except the last one
before bist_done, which the interface allows to show the new value. A march with a fault after a passing one (the
second of ``mbist``) and a passing march after a failing one (the third of ``mbist``) show both values. In the
marches of ``config``, ``marker_hold`` and ``reset_reg`` the last read with bist_busy already showed the new value.
Every read straight after the start write already showed bist_busy, so the read before the start's snapshot is
covered by the model's tests of the go rule and not by the bench. All 12 runs passed on the release 1.3 RTL in
about 25 s of simulation (``make eco3-bench``, 24.4 s to 25.8 s over four runs).

``make eco3-mutants`` runs the bench on three copies of the patched RTL, with bit 10 held at 0, bit 10 taken from
the top bit of the record's macro field and the revision left at 1, and passes only if every copy fails a run.
``make eco3-mutants-selftest`` gives it the unchanged RTL, which must be reported as a survivor.

Scan
----

Every flip-flop is an ``SDFH`` scan flip-flop, with ``SE`` on ``scan_en``, except the spare flip-flops of release
1.2, whose inputs are all tied low (Spare flip-flops). ``SDFH`` has a QN output only, so
each flip-flop stores the value at its scan input and drives its complement. The value that a register holds
in operation is the stored value. In shift every clock gate passes its clock and every macro is deselected,
and the shift check of run 2026-12-21-signoff-3 saw no macro access while shifting.

Chains
~~~~~~

Chain i runs from ``scan_in[i]`` to ``scan_out[i]``. In release 1.0 the 13,489 flip-flops of run
2026-12-21-signoff-3, 314 of them on ``reg_clk``, are balanced to within one flip-flop a chain.

========= ========== =================================================================
Chains    Flip-flops Clocks along the chain, from ``scan_in``
========= ========== =================================================================
0         422        ``reg_clk`` (positions 0 to 313), the lockup latch (314), ``clk``
                     (315 to 422)
1 to 15   421        ``clk``
16 to 31  422        ``clk``
========= ========== =================================================================

Release 1.1 adds 168 flip-flops to the same layout, 22 of them on ``reg_clk``, for 13,657 in all and 336 on
``reg_clk``. The 22 ``reg_clk`` copies of the first-failure record are placed at the head of chain 0, ahead of
release 1.0's ``reg_clk`` flip-flops and its lockup latch. Chain 0's ``clk`` tail and the 146 new ``clk``
flip-flops are then restitched to the ends of the other chains, so that 25 chains hold 427 flip-flops and 7 hold
426.

========= ========== =================================================================
Chains    Flip-flops Clocks along the chain, from ``scan_in``, release 1.1
========= ========== =================================================================
0         427        ``reg_clk`` (positions 0 to 335, the record's copies at 0 to 21),
                     the lockup latch (336), ``clk`` (337 on)
1 to 7    426        ``clk``
8 to 31   427        ``clk``
========= ========== =================================================================

The scan chain description of the release 1.1 layout gives the length of each chain, and the scan shift check
passed through every chain of its netlist (run 2026-12-21-eco1-signoff).

Each flip-flop inverts, so a chain with no other inversion on its path returns the bit at ``scan_out``
inverted after an odd number of flip-flops and true after an even number. The scan chain description gives
the polarity of every element for the layout that it was made from.

The lockup latch of chain 0 is ``scan_lockup_0``, a ``DLLx1_ASAP7_75t_R`` clocked from the ``reg_clk`` tree. It
is transparent while ``reg_clk`` is low, so it passes the last ``reg_clk`` bit half a cycle after that
flip-flop launches it and holds it while the ``clk`` flip-flop after it captures. The latch adds no shift
cycle.

No chain ends on the first stage of a synchronizer. The order of the flip-flops follows their placement and
changes with every layout, so patterns must be made from the scan chain description of the same layout.
``make handoff-eco1`` writes the description of the functional ECO with that layout's views, in
``build/handoff-eco1/``.

Scan chain description
~~~~~~~~~~~~~~~~~~~~~~

``scripts/write_scan_chains.tcl`` traces every chain in the final database from ``scan_in[i]`` through the
scan inputs, the buffers and inverters of the layout and the lockup latch to ``scan_out[i]``, and ``make
handoff`` writes its output with the hand-off views. A comment line opens each chain with its ports, its
flip-flop count, its clocks and the polarity at ``scan_out``. Then each element has a line of six fields.

========== ====================================================================================
Field      Content
========== ====================================================================================
chain      chain number, 0 to 31
position   place in shift order, counted from 0 at ``scan_in[i]``, with the lockup latch
           counted too
instance   instance name as in the DEF
cell       cell name
clock      ``clk`` or ``reg_clk``, the clock port behind the element's clock pin
polarity   ``true`` or ``inverted``, the value at the element's output against the bit that
           entered at ``scan_in[i]``
========== ====================================================================================

A flip-flop stores its scan input, so its stored value has the polarity of the element before it (``true``
at position 0), and its output the opposite one. The script fails, and writes no file, when a chain does not
reach its ``scan_out``, forks or changes clock without a latch, or when a scan flip-flop is on no chain or not
enabled by ``scan_en``. The spare flip-flops of release 1.2 are the one exception, with rules of their own (Spare
flip-flops).

Spare flip-flops
~~~~~~~~~~~~~~~~

Release 1.2 adds two spare flip-flops to each of its 95 clusters of spare cells,
190 in all, named ``spare_<c>_dff0`` and ``spare_<c>_dff1``. Each is an
``SDFHx1_ASAP7_75t_R``, the cell of most of the design's flip-flops, with ``CLK``, ``D``, ``SI`` and ``SE`` on the
cluster's tie-low net and ``QN`` open. The spares are clocked by nothing and are on no chain. The 32 chains, their
lengths of 426 and 427, the lockup latch and the shift sequence are therefore those of release 1.1, and so is the
test description. The chain writer's description of the release 1.2 layout equals, line for line below its
header, the one that it writes for release 1.1 (``build/handoff-eco1``), run 2026-12-22-eco2.

Three checks count the flip-flops named ``spare_*`` apart from the others:

==================== ===========================================================================================
Check                Rule
==================== ===========================================================================================
chain writer         a spare is on no chain and every input of it is on its cluster's tie net; every other
                     flip-flop keeps the rules of the scan chain description above
floorplan check      the same rules, and the count of scan flip-flops on chains leaves the spares out
scan shift check     every chain shifts through the release 1.2 netlist, and a spare is on none of them with
                     every input tied
==================== ===========================================================================================

Each check has a self-test in ``make checks-eco2-selftest``, which gives it a copy of the release 1.2 design
with a spare left untied and one with a spare put on a chain, and passes only if the check fails on both
(4 of 4 self-tests passed on the layout of run 2026-12-22-eco2, the reach check's among them). On that layout
the chain writer found 32 chains of 426 to 427 flip-flops, 13,657 scan flip-flops and 2,090 spares off the
chains with every input tied, and the scan shift check shifted every chain through its netlist (run
2026-12-22-eco2-signoff).

A fix that takes a spare flip-flop into use connects it in metal alone. ``CLK`` goes to the nearest clock leaf net
of the flip-flop's domain, ``SE`` to ``scan_en`` through the local scan-enable buffer net, and the flip-flop is
stitched into a chain between two neighbours of the same clock, with ``SI`` from the previous element's ``QN`` and
its ``QN`` to the next element's ``SI``. ``SDFHx1`` has a ``QN`` output only, so the chain inverts at the spare as
at every flip-flop, and every later element of the chain changes polarity. A spare stitched into one of chains 1
to 7, which hold 426, keeps the chains within one flip-flop, and in any other chain it makes a chain of 428. The
scan chain description is written again from the changed layout, and the scan shift check and the sign-off are
run again on it. Patterns must then be made from that description.

Shift
~~~~~

Both clock pins take one tester clock of 10 ns with a 50% duty cycle, in phase, because the shift timing
times the two clocks as one clock, with the lockup latch between the domains. The shift budgets count from the mean
clock arrival at the block's registers. The tester applies ``scan_in`` between 0 and 3 ns after each rising
edge and strobes ``scan_out`` within the last 3 ns before the next rising edge. The longest chain takes 422
rising edges to load or unload in release 1.0 and 427 in releases 1.1 and 1.2.

To enter shift:

1. Stop both clocks low.
2. Set ``test_mode`` to 1, and hold ``rst_n`` and ``reg_rst_n`` at 1.
3. Set ``scan_en`` to 1.
4. Run both clocks at 10 ns.

To leave shift for operation:

1. Stop both clocks low.
2. Set ``scan_en`` to 0, then ``test_mode`` to 0.
3. Run the functional clocks and assert both resets for at least four cycles of their clocks, because every
   register, the synchronizers included, holds shifted data.

Capture, with ``scan_en`` at 0 and ``test_mode`` at 1, is no mode of the block's sign-off, so its timing at
the tester clock is not signed off.

Voxel output stage tests
------------------------

The voxel output stage (``bf_voxel_out``) has a unit bench and a formal proof of its own. Both run it behind the
reset synchronizer (``bf_reset_sync``), because the stage depends on ``rst_early`` clearing ``out_tvalid`` one
edge before ``rst`` clears the rest. ``make test-voxel-out`` runs both, and ``make test-voxel-out-selftest`` runs
them on a broken copy of the stage. CI runs both targets as one step.

Unit bench
~~~~~~~~~~

The bench runs 200,000 cycles (seed ``VOXEL_OUT_SEED``, 1 by default) of random beats, random shifts and a random
``out_tready``, in stretches of full rate, of ``out_tready`` held low, toggled on every cycle with the buffer full
and with it empty, and of random traffic. At random points it pulls the reset pin low for 1 to 6 cycles in
mid-traffic. A reference queue holds every accepted beat, scaled by the bench's own arithmetic shift, rounding
and saturation, and each beat that leaves is compared with its head. The bench reports an error for each of
these:

================== ===================================================================================
Rule               Error
================== ===================================================================================
order              a beat leaves whose data, ``out_tlast`` or ``out_tuser`` differs from the head of
                   the queue, or a beat leaves with the queue empty
valid held         ``out_tvalid`` falls, or the beat changes, after an edge that offered it without
                   ``out_tready``, unless ``rst`` or ``rst_early`` was high on that edge
no wait on ready   beats in flight and ``out_tvalid`` low for 6 edges
progress           ``out_tready`` high for 6 edges with beats in flight and none sent, or with
                   ``voxel_ready`` low
reset              ``out_tvalid`` high on an edge where ``rst`` is high, or ``rst_early`` and ``rst``
                   other than the pin delayed by 2 and 3 edges
empty flag         ``voxel_empty`` differs from an empty queue on an edge without ``rst``
pulses             ``line_sent_pulse`` other than a last beat sent one edge before, or
                   ``sat_voxel_pulse`` other than a clamped beat accepted two edges before
full rate          after 12 edges of ``voxel_valid`` and ``out_tready`` high, an edge without a beat
                   both taken and sent
unknown values     an unknown control output after the first reset, or an unknown field in an
                   offered beat
test mode          ``rst`` or ``rst_early`` not following the pin at once
================== ===================================================================================

It also fails when one of these cases is never reached: ``out_tready`` toggled with the buffer full and with it
empty, a line end held while the skid register holds the next line's first beat, a beat held for 16 cycles, a
reset with beats in flight, a beat taken within two edges of the end of a reset, a line of one beat, clamped and
unclamped voxels, and the full-rate stretch. The reset bypass cell is the kit's own model, so test mode is
checked against the library cell.

Formal proof
~~~~~~~~~~~~

SymbiYosys proves the properties below by k-induction of depth 20 with the Yices solver. The base case checks
the first 20 cycles from power-up and the induction step carries the result to every later cycle, so the proof
holds at any depth. The reset pin is low for the first four cycles and free after that, like every stream input.

============ =========================================================================================
Group        Properties
============ =========================================================================================
stream rules ``out_tvalid`` stays high and the beat unchanged until ``out_tready``; ``out_tvalid`` rises
             on the cycle after a beat waits in the buffer with the output empty; the skid register
             holds a beat only behind an offered one; ``out_tvalid`` is low on every ``rst`` edge, and
             every ``rst_early`` edge is followed by a ``rst`` edge
buffer count the count is at most 4 and equals the pointer difference, the shift stage and the buffer
             hold at most 4 beats together and at most 3 while ``voxel_ready`` is high, the beats held
             in the stage equal those taken less those sent since the last reset, and ``voxel_empty``
             is high exactly when none is held
beat order   a beat picked by the solver leaves after exactly the beats taken before it, with its data,
             ``out_tlast`` and ``out_tuser`` unchanged, and is found unchanged in its place in the
             stage on every cycle until then
============ =========================================================================================

Four covers show that the depth reaches the buffer full behind a held output and a full skid register, a line
end held while the skid register holds the next line's first beat, the picked beat leaving with six beats in
flight, and a reset edge with beats in flight. The proof feeds 16-bit samples with no shift, which the scaling
passes unchanged, so the scaling is checked by the bench alone.

Self-test
~~~~~~~~~

The self-test writes a copy of ``bf_voxel_out.sv`` into the build folder in which the output registers load
whenever ``out_tvalid`` is low, without ``out_tready``. The copy keeps offering its first beat, and the self-test
passes only when the bench reports a wrong beat and the proof ends with a counterexample. An undecided proof, a
tool error or a missing tool fails the check. In run 2026-12-21-voxel-out both failed on the copy as they
should.

============ ====================================== ===============================================
Check        Stage as released                      Broken copy
============ ====================================== ===============================================
unit bench   pass, 84,917 beats sent in order, 296  fail, first wrong beat at cycle 16
             resets
formal proof pass at depth 20, four covers reached  fail at step 12, beats held in the stage differ
             by cycle 15                            from those taken less those sent
============ ====================================== ===============================================

Scan chains of release 2.0
--------------------------

Release 2.0 is laid out afresh, so its 32 chains are stitched by the placement of its own layout and their order
differs from release 1.3's. The flip-flops are those of release 1.3: 13,657, of which 336 are on ``reg_clk``. The
1,892 spare cells of the derivative's 86 clusters are on no chain, with every input tied low, as in release 1.2.

========= ========== =================================================================
Chains    Flip-flops Clocks along the chain, from ``scan_in``, release 2.0
========= ========== =================================================================
0         427        ``reg_clk`` (positions 0 to 335), the lockup latch (336), ``clk``
                     (337 on)
1 to 7    426        ``clk``
8 to 31   427        ``clk``
========= ========== =================================================================

The chain description of the hand-off (``make handoff-square``) lists every element in shift order with its
polarity. The tester's sequence, the shift timing and the pin values are those of the earlier releases.
``make checks-square`` shifts a pattern through every chain of the routed netlist and fails on a spare that sits
on a chain or has an input that is not tied.

Scan chains of release 3.0
--------------------------

Release 3.0 (``iwate_bf_fast``) is placed afresh from its own synthesis, so its 32 chains are stitched by the
placement of its own layout and their order differs from release 2.0's. The flip-flops are 13,657, of which 336
are on ``reg_clk``, and the 86 spare clusters are on no chain, with every input tied low. The chain lengths and
clocks are those of release 2.0:

========= ========== =================================================================
Chains    Flip-flops Clocks along the chain, from ``scan_in``, release 3.0
========= ========== =================================================================
0         427        ``reg_clk`` (positions 0 to 335), the lockup latch (336), ``clk``
                     (337 on)
1 to 7    426        ``clk``
8 to 31   427        ``clk``
========= ========== =================================================================

The last ``reg_clk`` flip-flop of chain 0, the one that feeds the lockup latch, is ``u_reg_rst_sync.stage2``: the
stitch had ended the segment on the register reset's first synchronizer stage, ``stage1``, and the grade's
post-route stage ``late_wires`` swapped the two in the chain, so the first stage feeds only ``stage2`` and a scan
input (run 2026-12-23-fast-late-wires); the chain report is traced from the routed layout
(``build/fast/late_wires/chains.txt``). The shift clock is 10 ns, and the tester's sequence, shift timing and the
values of ``scan_en``, ``test_mode`` and the resets are those of the earlier releases. The march runs with ``clk``
at 625 ps, the rated clock of release 3.0 (Test ports). The chain description of the hand-off
(``make handoff-fast``) lists every element in shift order with its polarity, and ``make checks-fast`` shifts a
pattern through every chain of the routed netlist.
