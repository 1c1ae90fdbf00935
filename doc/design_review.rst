Design review
=============

The plan was reviewed against the requirements before design work, and again by a second reading of the plan.
Each row is a case that failed on the plan, worked step by step, with the fix that the design now carries and the
test or run that shows it. A run named in the last column is a testbench run (``+test=NAME``) or a flow and
sign-off run recorded in runs/.

First review
------------

=== ====================================================== ======== ============================================= ================================
#   Failing case                                           Severity Fix                                           Covered by
=== ====================================================== ======== ============================================= ================================
1   BIST started in the load phase or while the last line  high     BIST granted only with the parser between     bench ``bist_guard``
    waits under backpressure: writes are lost, the line is          records, no form phase, FFT, inverse FFT and
    overwritten and the next form phase runs on march               voxel output empty; ``in_tready`` low during
    patterns                                                        BIST; BIST end clears every stored flag and
                                                                    the delays-valid flag
2   An echo record one beat short is dropped and the next  high     shot markers; a bad record invalidates the    bench ``lost_shot``
    shot's records complete the old shot                            shot, records are discarded until the next
                                                                    marker, the lost shot is counted
3   k0 or the shift written, or the register domain reset, high     shot configuration copied at the marker;      bench ``config``
    in mid-form; BIST start written during a core reset is          commands as request and acknowledge pairs
    lost                                                            cleared by both resets; core-ready bit and a
                                                                    refused-command status bit
4   A reset asserted just before an edge reaches near and  high     both resets synchronized and used             bench ``reset_core``; sign-off
    far registers on different edges, and a delay write             synchronously, so reset is a timed path;      timing of the reset paths
    lands in direction 0                                            ``ce_in`` low in reset
5   Clock-gate enables reset to idle, so gated registers   high     every clock gate forced on in reset           sign-off gatesim; four-state
    are never reset and a collar select wakes at 1                                                                reset simulation
6   ``in_tready`` is 1 on the edge where the input         high     ``in_tready`` and ``out_tvalid`` low on every  bench ``reset_core``
    registers reset, so a counted beat is lost                      edge where the logic behind them resets
7   The voxel output register can neither hold nor advance high     ``out_tready`` drives the output register     bench ``config`` and ``lost_shot``
    when ``out_tready`` only feeds a flip-flop                      and skid register enables; the buffer pops    (random ``out_tready``),
                                                                    whenever the skid register is free            ``ready_toggle`` (toggled); sign-off
                                                                                                                  timing of ``out_tready``
8   A delay record written beat by beat overwrites 15 of   high     fields staged per lane, one write after the   bench ``workload``
    every word's 16 fields (no write mask)                          last beat
9   An RVT output flip-flop at SS leaves no slack with the medium   output flip-flops at the east pins, fast      sign-off timing of ``out_*``
    440 ps output delay                                             flavours, clocked no later than the mean
10  14 um macro channels give rows under the 14 um tap     high     channels with rows are 18.5 um                sign-off early (taps); floorplan
    limit                                                                                                         check
11  Ungated fakeram clocks cost about 4 mW a macro         high     clock gate per macro enabled by its access;   sign-off power and drop
                                                                    bumps on a 50 um pitch
12  The lane count rule compared a synthesized estimate    medium   the placed count after the first placement    first synthesis and placement
    with a placed target                                            decides C                                     record
13  A gate after the test multiplexer to hold ``ce_in``    medium   select OR ``scan_en``, BIST-side ``ce_in``    scan shift simulation
    low in shift is a second gate on the functional path            gated by ``scan_en``
14  Case analysis on the BIST select in every mode left    medium   ``bist`` leaves the select free               sign-off timing in ``bist``
    the select path untimed
15  One radix-2 butterfly a cycle misses the 4,096-cycle   medium   radix-4 butterfly with three twiddle          bench figure of cycles between
    record budget                                                   multipliers, 5 stages                         echo records
16  Sine and cosine arriving on edge 3 are a cycle late    low      sine and cosine registered on edge 2          lane alignment assertion
17  Delay macro pairs bring 1,046 pins into one channel    low      offset accepted, the delay read is registered global-route congestion map
    and sit up to 100 um from their lanes                           and once a line
=== ====================================================== ======== ============================================= ================================

Second review
-------------

=== ====================================================== ======== ============================================= ================================
#   Failing case                                           Severity Fix                                           Covered by
=== ====================================================== ======== ============================================= ================================
1   The next shot marker replaces a complete shot before   high     the marker is held while a complete shot      bench ``marker_hold``, ``reset_core``
    it is formed; an early run command has no stated                with valid delays waits for run or forming;
    outcome                                                         with invalid delays the shot is counted lost;
                                                                    an early run stays pending
2   The last line of a shot is scaled with the next        high     the marker is held until the inverse FFT and  bench ``config``
    shot's output shift                                             voxel output are empty, so the shot's
                                                                    configuration holds until its last voxel
3   Configuration bits cross without a handshake and can   high     one held word with a request and              crossings check; bench
    mix old and new values                                          acknowledge into a core shadow register       ``config``
4   An echo still in the FFT is credited to the next shot  high     the marker is held until the FFT is empty     bench ``marker_hold``
5   A short core reset lets a command cancelled by it run  high     link handshake: after either reset, commands  bench ``reset_core``,
    afterwards                                                      are refused until both sides have cleared     ``reset_reg``
                                                                    their crossing state
6   Delay discard rules conflict, and nothing sets         medium   delay records are never discarded by shot     bench ``marker_hold``
    delays-valid again after a bad record                           rules; valid after 512 in-order good records;
                                                                    a bad one requires a full reload
=== ====================================================== ======== ============================================= ================================

Changes at closure
------------------

The voxel output stage (a skid register behind the output registers, so that ``out_tready`` no longer reaches the
buffer) and the reset bypass built from library cells were reviewed in the same way. No failing case was found. The
cases worked were ``out_tready`` held low with the buffer full, toggled on every cycle, a single beat, a line end
while the skid register holds the next line's first beat, full rate, either reset in mid-traffic and the first
cycle after it, ``voxel_empty`` while a beat is held, and the bypass function against the library cell. They are
worked by the unit bench of the voxel output stage, which runs ``bf_voxel_out`` behind ``bf_reset_sync`` with a
reference queue, and by its formal proof of the stream rules, the buffer count and beat order, which holds at any
depth by induction of depth 20. Both are described in the BIST and scan pin description (Voxel output stage
tests), run in CI with ``make test-voxel-out`` and fail on a copy of the stage with ``out_tready`` taken out of the
output load enable. The proof leaves the scaling to the bench. In ``test_mode`` both reset outputs are the raw
pin, so ``out_tvalid`` can be high at the first reset edge, as before the change; ``test_mode`` is 0 in operation.

Change 1
--------

Release 1.1 adds the first-failure record of the memory BIST as a functional ECO on the final layout of release
1.0. The change and its ECO were reviewed in the same way, in one round, and the cases below failed on the first
plan for it.

=== ====================================================== ======== ============================================= ================================
#   Failing case                                           Severity Fix                                           Covered by
=== ====================================================== ======== ============================================= ================================
18  The record's register-side copies are ``reg_clk``      high     copies on the nearest ``reg_clk`` leaf, at    ECO sign-off (``iwate_bf_eco1``)
    flip-flops. Hung on a ``clk`` leaf they break                   the head of chain 0 ahead of the lockup       equivalence, crossings, shift
    equivalence and add crossings. Stitched into a ``clk``          latch; chain 0's ``clk`` tail and the new     timing and frozen checks; scan
    chain they fail scan-input hold in shift, and the               ``clk`` flip-flops restitched, so that the 32 shift simulation of every chain
    chain description stops at the clock change. At the             chains stay within one flip-flop              on the ECO netlist
    head of chain 0 alone they make chain 0 22 flip-flops
    longer than the rest
19  With the round trip corrected per macro kind after the medium   all 40 flags aligned to one read before the   bench ``mbist_fault`` with a
    trigger, a faster kind's flags arrive a cycle early,            OR and the priority encoder; every collar has stuck bit in one macro of each
    and two kinds failing on consecutive reads land in one          the same 6-cycle round trip, so no delay      kind and with every macro
    cycle                                                           register is needed; one round-trip figure in  failing in the same read (macro
                                                                    the specification (Memory BIST)               0 recorded), on the RTL and in
                                                                                                                  sign-off's netlist simulation
20  A delay line of the operation fields, about 15         medium   the failing read decoded from an operation    reference model's decode of
    flip-flops for each cycle of round trip and about 240           count kept by the controller: the cycle count every read at depths 128, 256
    in all, loads the leaves of the frozen clock tree               less the cycles ahead of the march and        and 2,048; bench
                                                                    the round trip, with no subtraction           ``mbist_fault``; ECO sign-off
                                                                                                                  frozen check
=== ====================================================== ======== ============================================= ================================

Change 2
--------

Release 1.2 adds spare cells to the final layout of release 1.1 and keeps its function, RTL and architecture, so it
has no review round of its own. The table gets the three faults found in the plan of the spare stage, each with
the test or run that covers it.

=== ====================================================== ======== ============================================= ================================
#   Failing case                                           Severity Fix                                           Covered by
=== ====================================================== ======== ============================================= ================================
21  Every flip-flop of release 1.1 is a scan flip-flop.    high     spares are the design's scan flip-flop with   chain writer, floorplan check
    The plan's 90 clusters of two spare scan flip-flops on          ``CLK``, ``D``, ``SI`` and ``SE`` tied low;   and scan shift simulation on the
    no chain fail the chain writer 360 times, and the               the scan and floorplan checks count           release 1.2 netlist, each
    floorplan and scan shift checks count 13,837 scan               ``spare_*`` apart                             failing on a spare left untied
    flip-flops against 13,657 on chains. Plain flip-flops                                                         or put on a chain, in
    would pass, but make the test description false and                                                           ``make checks-eco2-selftest``
    could never be scanned after a metal change
22  About 4,500 tie pins routed incrementally into the     high     tie nets routed in a scratch session from the release 1.2 sign-off (frozen
    finished layout. The router also moves neighbouring             DEF with every released net held as special   check, ``nets_rerouted`` goal,
    wires and clock trunks (release 1.1 rerouted 2,010              wiring, and only their wiring copied back;    setup and hold); the spare
    nets for the 1,682 that its ECO stage drew again), and          nets rerouted bounded by the tie nets alone;  stage's slack report before fill
    the 40 um reach puts clusters beside the voxel output           no released path loses more than 1 ps
    stage, whose ``out_tready`` path holds the worst setup
    and hold
23  A lower top routing layer on a routed database stops   medium   the released layer range kept; the short tie  run 2026-12-22-eco2: the router
    the router at the old guides of the released nets               nets take the low layers by themselves        log and the tie nets' layers
=== ====================================================== ======== ============================================= ================================

Results: case 21, ``make checks-eco2-selftest`` passed 4 of 4 on the layout of run 2026-12-22-eco2, and the chain
writer, floorplan check and scan shift check passed on it with 2,090 spares off the chains. Case 22, sign-off
passed with the frozen check, 190 nets rerouted (the tie nets), setup +2.726 ps and hold at FF +7.811 ps against
+2.729 ps and +7.750 ps in release 1.1 (run 2026-12-22-eco2-signoff); the stage's own extraction gave +1.63 ps
setup and +4.96 ps hold, against +1.64 ps and +4.96 ps at its start. Case 23, the tie nets lie on M1 to M5, with
the layer range of the release kept (run 2026-12-22-eco2).

Change 3
--------

Release 1.3 changes the read data logic of the register file in metal alone, on the spares of release 1.2, and
adds no unit or crossing, so it has no review round of its own. The table gets the four cases found in the plan of
the metal change, each with the test or run that covers it.

=== ====================================================== ======== ============================================= ================================
#   Failing case                                           Severity Fix                                           Covered by
=== ====================================================== ======== ============================================= ================================
24  ``bist_failed`` = 0 taken as a pass ships a failing    high     a pass is ``bist_done`` = 1 with              release 1.3 bench: a core reset
    part: after a core reset during a run, after a                  ``bist_failed`` = 0 in one STATUS read that   mid-run, refused starts, a read
    refused start, and on a read before the start's                 follows a read showing ``bist_busy`` = 1; the straight after each start
    snapshot, bit 10 reads 0 although no run passed                 interface description gives the outcome of    write, a register reset alone
                                                                    each case                                     after a failing run, a register
                                                                                                                  access in the first cycle after
                                                                                                                  each reset, on the RTL and both
                                                                                                                  netlists; the model's go-rule
                                                                                                                  tests
25  The frozen check and the GDS comparison both start     high     a committed fingerprint of release 1.2's      ``make check-fingerprint`` at
    from a rebuild of release 1.2, so a rebuild that                final layout, from the build of the release   the head of the metal stage;
    differs from the tape-out build passes both, and the            1.2 commit, checked first; base layers named  its self-test with one spare
    kit's layer map has no layer-number range for "below            from the kit's layer map: every layer that is moved; ``make compare-gds`` by
    the first metal"                                                not a routing metal or via from M1 up         layer in the stage's run record
26  The setup floor of +1.7 ps seemed to contradict        none     no fault: 0.9 ps is release 1.0's figure and  release 1.2 run of record
    Change 1's 0.9 ps on an untouched path                          +2.7 ps release 1.1's, on the same path
27  Tapped released nets slow every path through them,     medium   per-endpoint comparison of the release 1.2    ``make compare-slack`` in the
    whole rerouting changes their wires, and a new path's           and 1.3 sign-off reports, setup at SS and     release 1.3 release run;     
    legal hold of +3 ps would fail the hold goal with no            hold at FF in every mode: released endpoints  the rerouted nets by name in the
    cell to repair it                                               under 50 ps lose at most 1 ps; tapped nets    metal stage's record
                                                                    named as rerouted; new paths are ``reg_clk``
                                                                    paths
=== ====================================================== ======== ============================================= ================================

Results: case 24, the release 1.3 bench passed its 12 runs on the patched RTL, on the reference synthesis and on the
release 1.3 netlist in sign-off's bench and gate-level checks (run 2026-12-22-eco3-signoff, and again in run
2026-12-22-release-1.3), and ``make eco3-mutants`` killed 3 of 3 mutants of the new read logic (run
2026-12-22-release-1.3). A STATUS read before the start's snapshot does not occur in the bench, so that case rests
on the model's go-rule tests. Case 25, the rebuilt release 1.2 matched the committed fingerprint at the head of the
metal stage (runs 2026-12-22-eco3 and 2026-12-22-release-1.3), and ``make compare-selftests`` saw the fingerprint
check and the GDS comparison refuse a base with one spare moved by one site (run 2026-12-22-release-1.3); the GDS
comparison found the 18 base layers equal by shapes and the mask set V1 to M7. Case 26, no fault. Case 27, the
per-endpoint comparison of the release 1.2 and 1.3 sign-off reports compared 60,463 endpoints under 50 ps in
``func``, ``bist`` and ``shift``, setup at SS and hold at FF, and the largest loss was 0.883 ps, hold at FF into
``u_reg_sync.status_word[162]`` SI; worst setup +3.946 ps and worst hold at FF +7.888 ps against +2.726 ps and
+7.811 ps (run 2026-12-22-release-1.3). The four tapped nets are rerouted whole and named in run 2026-12-22-eco3.

Change 4
--------

Release 2.0 lays the slice out again in a square slot, from release 1.3's RTL, and the plan of the new floorplan
was reviewed before its first script. The table gets the three cases found in it.

=== ====================================================== ======== ============================================= ================================
#   Failing case                                           Severity Fix                                           Covered by
=== ====================================================== ======== ============================================= ================================
28  The plan dropped the 3:2 outline at 62% without saying high     the slot is the derivative's own outline, and locked goals ``die_width_um``,
    whose it is, and the floorplan check held no                    releases 1.0 to 1.3 keep the 3:2 outline at   ``die_height_um``, ``die_area_um2``
    utilization range. The largest core in the slot                 62%; locked goals on die width and height     of ``iwate_bf_square``; ``make
    (385.68 um square) starts at 65.5% or more, outside             beside the area; the floorplan check holds    check-floorplan-square-selftest``
    the release range, and with only the area locked a              the starting utilization within 2% either     on a die 391 um wide and a
    400 um by 380 um die would pass sign-off                        side of the specification's figure            utilization of 70.5%
29  Stacks of macros side by side leave 12 macros with     medium   each pair of stacks faces an 18.5 um channel  ``make check-floorplan-square``
    their signal pins facing the die edge or the back of            that holds its collars and logic;             and its self-test on a macro
    the next macro, so that their collars cannot stand              back-to-back macros abut under a blockage;    turned toward the die edge; the
    at their pins and their wires cross the stacks on M5            rows of 51.9 + 236.6 + 85.0 = 373.6 um; the   placement picture and wire length
    to M7; the floorplan check passes it                            check fails a macro whose pin edge faces no   in run 2026-12-23-square-floorplan
                                                                    rows or leaves the core
30  Shared scripts assume one row of strips in the north   medium   own floorplan, band, spare-site and           ``make check-release-inputs``
    band, and editing them for the derivative can move              floorplan-check scripts and settings for the  in CI and its self-test on a
    release 1.0's pins or release 1.2's spare sites                 derivative, and its spare stage between       changed flow script and a deleted
    while CI, which compares release 1.3 only against a             detailed placement and the clock tree; a      constraint file; the derivative's
    fingerprint of its own base, still passes                       committed manifest of the digests of the      lane in CI; the release run of
                                                                    files that a release build reads, checked in  all five designs, run
                                                                    CI; a shared file changes only with a full    2026-12-23-release-2.0
                                                                    rebuild that shows the release layouts
                                                                    unchanged
=== ====================================================== ======== ============================================= ================================

Results: case 28, sign-off's goals passed on a die of 381.94 um by 389.88 um (148,912 um2) in run
2026-12-23-square-signoff, and ``make check-floorplan-square-selftest`` saw the floorplan check fail on a die
391 um wide and on a starting utilization of 70.5% against its band of 65% to 69%. Case 29, every macro's pin edge
faces a channel with rows inside the core on the routed layout (``make check-floorplan-square`` in the run of
record), and the self-test saw the check fail on the east-most north macro turned toward the die edge, on a south
macro stood upright and on a channel widened to 19 um; the placement picture and the wire length are in run
2026-12-23-square-floorplan. Case 30, ``make check-release-inputs`` runs in CI on the manifest of 146 files, and
its self-test saw it fail on a changed flow script and a deleted constraint file; no file of the manifest changed
in this release. The release run of all five designs (run 2026-12-23-release-2.0, one clean checkout of f3ed338)
built the four release layouts beside the derivative and signed them off with the release bars: every figure equals
its row of runs/signoff.csv, release 1.2's fingerprint matched, and release 1.3's masks and per-endpoint slack
compared clean against release 1.2.

Change 5
--------

Release 3.0 is a 1.6 GHz speed grade of release 2.0 (``iwate_bf_fast``, 625 ps), and its plan was reviewed before
its first script. The table gets the three cases found in it.

=== ====================================================== ======== ============================================= ================================
#   Failing case                                           Severity Fix                                           Covered by
=== ====================================================== ======== ============================================= ================================
31  The plan bounded the grade by the ``func`` macro path  low      the ``bist`` path into the forward-FFT store   ``check-macro-slack-bist`` on
    (97.4 ps at 680 ps, 42.4 ps at 625 ps), but the                 is named as the bound, and the 625 ps trial   the trial's placement (run
    ``bist`` path into the forward-FFT store had 94.0 ps            is judged on it first                         2026-12-23-fast-trial) and in
    and keeps only 39.0 ps at 625 ps, reaching the 30 ps                                                          ``make checks-fast`` of the run
    floor at 616 ps: 9 ps to spare, not 12                                                                        of record
32  The limits said the macro powers rise in proportion to low      the plan and the limits say that both figures sign-off's IR check of
    the clock, but 0.7 mW x 680/625 is 0.762 mW, not the            are rounded up to the next 0.01 mW; the       ``iwate_bf_fast`` at the locked
    locked 0.77 mW (1.8 mW gives 1.958 mW, not 1.96 mW)             higher value is the stricter                  powers, run of record
33  The plan let an overflowing middle band be re-derived  low      the die height stays; cells that do not fit   ``make check-floorplan-fast``
    with every macro in place, but the die is 0.12 um               the middle band go to the channel rows        (outline, macro places, starting
    under the slot, less than one row, so the middle band,          nearest their unit, and no macro row moves    utilization within 2% of the
    the pin band and the clearances share a fixed 48.76 um                                                        specified figure); the placement
    and cannot grow                                                                                               pictures of the trial and route
                                                                                                                  records
=== ====================================================== ======== ============================================= ================================

Results: case 31, the trial's placement read the ``bist`` macro paths at +18.8 ps with ideal clocks and the routed
trial at +78.4 ps (run 2026-12-23-fast-trial); in the run of record ``make checks-fast`` read +33.7 ps into lane 1's
echo store and +85.1 ps in ``func``, with sign-off's extraction (run 2026-12-23-fast-signoff), so the bound is not the
forward-FFT store on this layout, and both keep the 30 ps floor. Case 32, sign-off's IR check passed at the locked
1.96 and 0.77 mW (run 2026-12-23-fast-signoff). Case 33, the die kept 389.88 um, ``make check-floorplan-fast`` passed
on the routed layout with a starting utilization of 66.92% within 65% to 69%, and its self-test saw it fail on a
macro turned toward the die edge, a south macro stood R0 and a channel of 19 um; the placement pictures are in runs
2026-12-23-fast-trial and 2026-12-23-fast-route.

Found in the work, not in the review: the plan expected the voxel port paths to keep their 20 ps aim at 625 ps once
the output stage was rewritten. The port's input delay counts from the mean clock arrival with no reconvergence
credit, so the derates on both clock paths leave each register a window of only 7 to 12 ps between setup at SS and
hold at FF, and the aim cannot be met on the input side (pending row ``fast-voxel-aim``, run
2026-12-23-fast-route). Release 1.0's stitch script can end chain 0's ``reg_clk`` segment on a synchronizer's first
stage, and did at this grade's placement; the grade's post-route stage ``late_wires`` moves the hand-over to the
flip-flop before it (run 2026-12-23-fast-late-wires), and the script itself is unchanged for releases 1.0 to 2.0.
