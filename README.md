# iwate-bf

iwate-bf is one of eight slices of a frequency-domain 3D ultrasound beamformer. It turns the echo records of a
Walsh-coded shot from a 32-transmit, 32-receive matrix probe into spectra, and forms 512 of the volume's 4,096 lines
by delay-and-sum in the frequency domain, matched filtering against the reference beam and a 512-point inverse FFT.
It is one flat level, `iwate_bf`, on ASAP7 at 1.47 GHz (680 ps), with 40 SRAM macros, memory BIST across all of
them, full scan with clock gating, and three timing modes (`func`, `bist`, `shift`). The lane count C is 2.

Release 1.1 adds a first-failure record to the memory BIST (BIST_FIRST_FAIL), made as a functional ECO on the
signed-off layout of release 1.0, whose RTL and scripts are kept and still build it. Release 1.2 adds 95 clusters
of spare cells to the release 1.1 layout before tape-out, so that a fix found later can be made in metal alone;
its function, RTL and bench are those of release 1.1. Release 1.3 is the first fix made on those spares in metal
alone: STATUS bit 10 reads `bist_failed`, the valid bit of the first-failure record, and ID reads revision 2
(0x1BF00202).

Release 2.0 is the same slice in a square slot of at most 390 um by 390 um, for a chip floorplan that stacks the
slices in two columns: design `iwate_bf_square`, laid out afresh from release 1.3's RTL, with lane 0's strips in
the north row and lane 1's mirrored in the south row around a middle band. Its function, RTL, bench, ports and ID
are those of release 1.3, and releases 1.0 to 1.3 keep building from the same checkout.

Release 3.0 is a 1.6 GHz speed grade of release 2.0: design `iwate_bf_fast`, the same slice, function, ports,
register map and ID in the same square slot, with `clk` at 625 ps. Its sources are release 1.3's with a fifth RTL
patch that rewrites the voxel output stage for the shorter cycle; no pipeline stage is added, so every latency in
cycles is unchanged. Releases 1.0 to 2.0 keep building from the same checkout.

![release 3.0 layout](runs/pictures/2026-12-23-fast-signoff.png)

![release 3.0 congestion of the placed design](runs/pictures/2026-12-23-fast-congestion.png)

![release 2.0 layout](runs/pictures/2026-12-23-square-signoff.png)

![release 2.0 congestion of the placed design](runs/pictures/2026-12-23-square-congestion.png)

![release 1.3 layout](runs/pictures/2026-12-22-release-1.3.png)

![release 1.3 change: the used spares of clusters 43 and 44 and the 19 changed nets](runs/pictures/2026-12-22-release-1.3-change.png)

![release 1.2 layout](runs/pictures/2026-12-22-eco2-signoff.png)

![release 1.2 spare clusters and their 40 um reach](runs/pictures/2026-12-22-eco2-spares.png)

The specification is [doc/spec.rst](doc/spec.rst), the ports, records, registers and resets are in
[doc/interface.rst](doc/interface.rst), and the review cases are in [doc/design_review.rst](doc/design_review.rst).
What a parent design must provide is in [doc/integration.rst](doc/integration.rst), and the BIST and scan pins
for the test team are in [doc/test.rst](doc/test.rst).

## Status

**Release 3.0** is the 1.6 GHz speed grade, `iwate_bf_fast` (top module `iwate_bf`), built by `make fast` into
`build/fast` from release 1.3's patched sources and a fifth RTL patch (`eco/05-rtl.patch`) that rewrites the voxel
output stage, so that `out_tready` reaches every output register through its fanout buffers and one select cell
(run 2026-12-23-fast-retiming). No pipeline stage is added. The layout runs release 2.0's stage scripts unchanged
with the grade's settings (`flow/fast/settings.tcl`) and two post-route stages of its own: `late`, which shares
out the `out_tready` paths' window of 7 to 12 ps between setup and hold by threshold flavours alone (run
2026-12-23-fast-route), and `late_wires`, which moves chain 0's hand-over to its lockup latch off the register
reset's first synchronizer stage and resizes `skid_valid`'s clock buffer in place, routing again only the five nets
whose pins change (run 2026-12-23-fast-late-wires). The specification (1.6 GHz grade of release 3.0) derives the period from the macro paths
and gives the pipeline, latencies, cells by unit and starting utilization (66.92%).

The run of record, `make signoff SIGNOFF_DESIGNS=iwate_bf_fast SIGNOFF_OPTIONS=--record` on a clean clone of
73f6f86, gave SIGNOFF PASS for `iwate_bf_fast` in `func`, `bist` and `shift` at the locked limits (29 passed, the
lock check included), and its eight own checks passed (run 2026-12-23-fast-signoff, third run). The two runs
before it failed: on ca20c5c crossings, a scan-input setup miss and hold into `skid_valid`, on ee5a1c2 crossings
(chain 0's `reg_clk` segment ended on the register reset's first synchronizer stage) and hold at FF of -2.308 ps
into `skid_valid`, which sign-off read 4.7 ps below the flow's timer on that register's own clock branch; the
late_wires stage closes both. The release run of all six designs, `make signoff SIGNOFF_OPTIONS=--release` on one
clean checkout of 47d3956, gave SIGNOFF PASS for releases 1.0, 1.1, 1.2, 1.3, 2.0 and 3.0, each with its lock and
record checks and its own checks (run 2026-12-23-release-3.0), and the release-input manifest was renewed for that
run and extended to release 2.0's inputs (164 files). CI with the grade's lane ran first on a4c73b5, before the
late_wires stage and the renewal: 37 of 38 steps passed in 60 minutes, against an aim of about 30, with 11 GB at the
peak; the failed step was the release-input check, which the renewal answers. CI on 279538d, with the late_wires
stage and the renewal, passed in 36 minutes, still over the aim (pending row `release-3.0-ci`).

| Target of release 3.0 | Limit | Measured | Run |
|---|---|---|---|
| Sign-off of `iwate_bf_fast` | SIGNOFF PASS in `func`, `bist` and `shift` at the locked limits | SIGNOFF PASS, 29 passed, DRC, crossings, goals and mutants among them | fast-signoff (third run) |
| Core clock | 625 ps at SS, no negative setup slack in any mode; hold at SS and FF | setup +1.897 ps at SS, hold +2.012 ps at FF, no miss in any mode | fast-signoff (third run) |
| Voxel port paths | aim of 20 ps on both sides, beside release 2.0's +2.7 ps | input side +1.5 ps in the flow's timer and +1.897 ps at sign-off (aim missed; window 7 to 12 ps, pending row `fast-voxel-aim`), output side +10.7 ps in the flow's timer | fast-route, fast-signoff |
| Functional macro paths | at least 30 ps at SS, extracted, `func` and `bist` | 85.1 ps (inverse-FFT read data out); `bist` 33.7 ps (into lane 1's echo store), sign-off's extraction | fast-signoff (`make checks-fast`, 8 of 8) |
| Spectrum address to beam sum | at most 10 cycles | 8 cycles (no stage added) | fast-signoff (own checks, third run) |
| Line period | 8,192 cycles at C = 2, `line_rate` at most 16,384 | 8,192 cycles (bench `line_cycles`) | fast-signoff (bench) |
| March of all 40 macros | within 45,000 cycles, pass per macro, RTL and netlist | bench and gatesim passed (16 of 16, 24 of 24) | fast-signoff |
| Outline | die at most 390 um each way, 152,100 um2; pin sides as release 2.0 | 381.94 x 389.88 um, 148,912 um2, release 2.0's pins; floorplan check PASS | fast-signoff, fast-route |
| SLVT, IR | at most 35% of cells; at most 3% per rail at 1.96 and 0.77 mW | SLVT 29.95% (31,556 of 105,373 cells); sign-off's IR check passed (2 of 2) at the locked macro powers | fast-signoff (own checks and IR, third run) |
| Scan, spares | 32 chains within one flip-flop, shifted; spares off the chains, inputs tied; reach 40 um | 32 chains of 426 and 427 shifted through the netlist, no macro access; 1,892 spares off the chains, inputs tied; 86 clusters, worst reach 31.89 um | fast-signoff (own checks, third run) |
| Cells | at most 164,000; synthesized cells beside release 2.0's 87,658 | 87,011 synthesized, 105,373 placed with the tree and repair buffers, taps and fill excluded | fast-retiming, fast-route |
| Power | form-phase power at TT beside release 2.0's 121.42 mW | 133.07 mW (estimate; release 2.0 121.42 mW at 680 ps) | fast-signoff (third run) |
| Equivalence | routed netlist against the patched RTL | EQUIVALENT (sign-off's equiv, 6 of 6; `make equiv-fast` on a build of 73f6f86) | fast-signoff (third run), fast-late-wires |
| Hand-off | `make handoff-fast` with read-back check and self-test | 7 of 7 checks, 7 of 7 self-tests; abstracts within 0.99 ps of flat timing at every port (reg_ack setup at SS; check bound 3 ps at SS, 2 ps at FF) | a build of 73f6f86 outside the run of record (fast-late-wires) |
| Releases 1.0 to 2.0 | still SIGNOFF PASS from the same checkout | SIGNOFF PASS for all five beside release 3.0, figures equal to their runs of record | release-3.0 |

Release 2.0's hand-off timing miss has its cause found: the layout tool's abstract writer times one falling arc of
the AO32x1 cell into `u_regs.k0[9]` about 6 ps faster than flat timing at SS (run 2026-12-23-handoff-arc); the
error lies inside the writer, on the safe side, and the row stays open with that cause.

**Release 2.0** is the square-slot derivative, `iwate_bf_square` (top module `iwate_bf`), built by `make square`
into `build/square` from the patched sources of release 1.3, with the release settings for synthesis, scan and
clock gating. Its own floorplan, band, spare-site and post-route scripts are in `flow/square/`; every other stage
runs the release script unchanged, with the derivative's settings read after the release ones. The die is
381.942 x 389.88 um (148,912 um2) at 67.02% starting utilization; the specification (Square slot of release 2.0)
derives the outline, rows, channels, bands and starting utilization. Spare clusters of release 1.2's set are placed
in a stage of their own between detailed placement and the clock tree and routed with the design (86 clusters,
2,064 cells). The voxel port paths close at SS by two post-route stages that clock the voxel skid registers one
buffer later and move the flip-flops that capture under 20 ps to SLVT (run 2026-12-23-square-route).

The run of record, `make signoff SIGNOFF_DESIGNS=iwate_bf_square SIGNOFF_OPTIONS=--record` on a clean checkout of
fedea66, gave SIGNOFF PASS for `iwate_bf_square` in `func`, `bist` and `shift` at the locked limits (29 passed, the
lock check included), and its eight own checks passed (run 2026-12-23-square-signoff). The first such run, on
824f3cf, failed sign-off's port-buffer rule on `scan_in[0]`, whose buffer the repairs had taken out; the
post-route stage now puts such buffers back. Later commits change documents, run records and CI's order of steps
only. CI passed 31 of 31 steps on 3a37a2c in 34 minutes and on 94e3fb4 (the release run's record) in 27 minutes, the
derivative's lane beside the release steps (release 1.3's
CI took about 31).

| Target of release 2.0 | Limit | Measured | Run |
|---|---|---|---|
| Outline | die width and height at most 390 um, area at most 152,100 um2; pin sides as release 1.0 | 381.94 x 389.88 um, 148,912 um2; stream pins west and east, the rest south, `clk` at the south centre | square-signoff (`goals`, `make checks-square`) |
| Sign-off of `iwate_bf_square` | SIGNOFF PASS in `func`, `bist` and `shift`, same limits as `iwate_bf` | SIGNOFF PASS, 29 passed; with the release bars 30 passed, record check included | square-signoff, release-2.0 |
| Sign-off of releases 1.0 to 1.3 | still SIGNOFF PASS, figures within runs/signoff.csv, release 1.2 fingerprint matched | SIGNOFF PASS for all four with the release bars, record and lock checks included; figures equal to their rows; release 1.2 fingerprint matched; own checks 6, 6, 7 and 11 of as many | release-2.0 |
| Setup at SS, hold at SS and FF, every mode | no negative slack | setup +2.658 ps (`func`, `bist`: `out_tready` into `line_sent_pulse`), `shift` +4.742 ns between flip-flops and +3.322 ns at the outputs (`reg_rst_n` to `reg_ack`); hold +6.410 ps (FF) | square-signoff |
| Voxel port paths at SS | aim of 20 ps, beside release 1.3's +3.9 ps | `out_tready` +2.658 ps (aim missed), outputs +84.6 ps | square-signoff |
| Functional macro paths, `func` and `bist` | at least 30 ps at SS, extracted | 97.4 ps (inverse-FFT read data out); `bist` 94.0 ps | square-signoff (`make checks-square`) |
| March of all 40 macros | within 45,000 cycles, pass per macro, RTL and netlist | 41,059 cycles; the bench's 12 runs pass on the RTL and both netlists | square-signoff (bench, gatesim) |
| Spectrum address to beam sum | at most 10 cycles | 8 cycles | square-signoff (`make checks-square`) |
| SLVT share | at most 35% of cells | 12.54% | square-signoff (`make checks-square`) |
| Static IR drop, every macro active | at most 3% per rail | VDD 1.383%, VSS 1.410% | square-signoff |
| Scan | 32 chains within one flip-flop, shifted through the netlist; spares off the chains, inputs tied | 32 chains of 426 and 427, shifted, no macro access; 1,892 spares off the chains, every input tied | square-signoff (`make checks-square`) |
| Spares | every placed cell within 40 um of a cluster | 86 clusters; worst reach 34.37 um | square-signoff (`make checks-square`) |
| Power | form-phase power at TT beside release 1.3's 120.70 mW (estimate) | 121.42 mW, 79.23 mW of it in the macros | square-signoff |
| Equivalence | the routed netlist against the patched RTL | EQUIVALENT (sign-off's equiv; `make equiv-square` on the post-route netlist in CI) | square-signoff, CI |
| Hand-off | `make handoff-square` with its read-back check and damaged-view self-test | 6 of 7 checks and 6 of 7 self-tests pass; the timing check misses on `reg_addr` hold (pending row `handoff-square-timing`) | a build of fedea66 outside the run of record; release-2.0's build, the same figures |
| Release inputs | the digests of the 146 files that a release build reads, checked in CI | `make check-release-inputs`: 146 files, 0 differ; its self-test fails on a changed flow script and a deleted constraint file | CI |

The release run, `make signoff SIGNOFF_OPTIONS=--release` on one clean checkout of f3ed338 beside the lock's
source, built all five layouts from the sources, signed off the five designs one after another and ran the own
checks of each (run 2026-12-23-release-2.0, 4 hours): SIGNOFF PASS for `iwate_bf_square` (30 passed) and for
releases 1.0 to 1.3 (30, 31, 31 and 31 passed), with the lock check and the record check against runs/signoff.csv
in each; own checks 8 of 8 for release 2.0 and 6, 6, 7 and 11 of as many for releases 1.0 to 1.3, among them
release 1.2's fingerprint, release 1.3's mask comparison and its per-endpoint slack comparison. Every figure
equals the run of record's. Later commits change documents and run records only. The hand-off's timing check
still misses on `reg_addr` hold (pending row `handoff-square-timing`, below), the one open item of release 2.0.

**Release 1.3** is the metal-only fix on the spares of release 1.2, `iwate_bf_eco3`, commit 03e8cc5. STATUS bit 10
reads `bist_failed` and ID reads revision 2 (0x1BF00202); the interface description gives the go or no-go rule of
the production test, under which a pass is `bist_done` = 1 with `bist_failed` = 0 in one STATUS read that follows
a read showing `bist_busy` = 1. The RTL and bench changes are the third patch pair in eco/, and the patched RTL is
synthesized as the equivalence reference only. `make eco3` builds the layout from release 1.2's final layout by
the metal stage (run 2026-12-22-eco3): the rebuilt release 1.2 is first checked against the committed fingerprint
of release 1.2's final layout, the eight gates of the change list take the nearest free spares of their function
by query (six of cluster 43, two of cluster 44), 13 spare inputs leave their tie nets, three flip-flop D pins are
reconnected, and the 19 changed nets are routed in a scratch session with every other net held as special wiring.
No cell is added, removed, moved or resized, and the fill stays. The mask set is the twelve layers from V1 to M7;
every other layer is equal by shapes to release 1.2's.

The run of record, `make signoff SIGNOFF_DESIGNS="iwate_bf_eco2 iwate_bf_eco3" SIGNOFF_ECO3_OPTIONS=--record` on a
clean checkout of 9256100, gave SIGNOFF PASS for `iwate_bf_eco3` in `func`, `bist` and `shift`, with the same
limits as `iwate_bf` and the frozen check (run 2026-12-22-eco3-signoff). Release 1.2's sign-off beside it was
killed for lack of memory, so release 1.3's own checks failed in that run for want of release 1.2's reports. The release run,
`make signoff SIGNOFF_OPTIONS=--release` on one clean checkout of 03e8cc5, built all four layouts, signed off all
four designs one after another and ran the own checks of each: SIGNOFF PASS for all four, with the record check against runs/signoff.csv, and own
checks 6, 6, 7 and 11 of as many for releases 1.0 to 1.3, among them release 1.3's fingerprint check, mask
comparison and per-endpoint slack comparison (run 2026-12-22-release-1.3). Between
9256100 and 03e8cc5 only run records, release 1.3's rows of runs/signoff.csv and the lane scheduling of
`make signoff` changed. Sign-off's lock check compares the locked limits with their source, which the release
checkout's folder did not have beside it, so it reported the check as not applicable there; `signoff run --only
lock` on the same commit's configurations in a checkout that has it passed for all four designs. Later commits change documents and run records only.

| Target of the metal change | Limit | Measured | Run |
|---|---|---|---|
| Sign-off of `iwate_bf_eco3` | SIGNOFF PASS in `func`, `bist` and `shift`, same limits, frozen check included | SIGNOFF PASS, 29 passed; with the release bars 30 passed, record check included | eco3-signoff, release-1.3 |
| Sign-off of `iwate_bf`, `iwate_bf_eco1`, `iwate_bf_eco2` | still SIGNOFF PASS, figures within runs/signoff.csv | SIGNOFF PASS for all three with the release bars, record check included; own checks 6, 6 and 7 of as many | release-1.3 |
| Cells added, removed, moved, resized | 0, 0, 0, 0 | 0, 0, 0, 0; frozen check 10 of 10, base layers and clock tree unchanged | eco3-signoff, release-1.3 |
| Nets rerouted | the change list's nets and the used spares' tie nets, by name | 19: the 15 nets of the change list (4 tapped released nets routed whole, 3 released nets with a moved sink, 8 new) and the 4 tie nets of clusters 43 and 44, named in the stage's record | eco3, release-1.3 |
| Released paths | setup at SS at least +1.7 ps, hold at FF at least +6.8 ps; no released endpoint under 50 ps loses more than 1 ps | setup +3.946 ps (release 1.2 +2.726 ps, `out_tready`), hold at FF +7.888 ps (+7.811 ps); 60,463 endpoints under 50 ps compared in six reports, largest loss 0.883 ps | eco3-signoff, release-1.3 (`make checks-eco3`) |
| STATUS bit 10, the go rule, ID revision 2 | bench cases on the RTL, the reference synthesis and the release 1.3 netlist; a mutant of the new read logic killed | 12 runs pass on the RTL and both netlists; 3 of 3 mutants killed | eco3-signoff (bench, gatesim), release-1.3 (`make eco3-mutants`) |
| Base and masks | the rebuilt release 1.2 matches the committed fingerprint; every layer that is not a routing metal or via from M1 up equal by shapes | fingerprint PASS; 18 base layers equal; mask set V1 to M7 (twelve layers) | eco3, release-1.3 |
| Equivalence | the release 1.3 netlist against the patched RTL | EQUIVALENT | release-1.3 (`make equiv-eco3`) |
| Spares left | free spares within the 40 um reach | 2,082 free, worst reach 34.32 um | release-1.3 (`make checks-eco3`) |
| Static IR drop | at most 3% per rail | 2.16% | release-1.3 |

**Release 1.2** is the design with spare cells, `iwate_bf_eco2`, commit 6fd39cb. `make eco2` builds it from
release 1.1's final layout by the spare stage (run 2026-12-22-eco2): 95 clusters, each of 2 scan flip-flops, 4
NAND2, 4 NOR2, 2 AOI22, 2 OAI22, an XOR2, an XNOR2, 4 inverters, 2 buffers and 2 tie-low cells, every input tied
low and every output open, legalized into free sites with every released cell locked. The tie nets were routed
in a scratch session with every released net held as special wiring, and only their wires were copied back. The
spare list (`spares.csv`) is a hand-off view. `make signoff` builds all three designs and runs the sign-off and
the project's own checks on each. The run of record,
`make signoff SIGNOFF_DESIGNS=iwate_bf_eco2 SIGNOFF_OPTIONS=--record` on a clean checkout of 8321b24, gave SIGNOFF
PASS for `iwate_bf_eco2` in `func`, `bist` and `shift`, with the same limits as `iwate_bf` and the frozen check
(run 2026-12-22-eco2-signoff). Its own checks first stopped on the format of the chain report given to the scan
shift check; after the fix in d6e8b19 they passed 7 of 7 on the same build. With the release bars, `make signoff SIGNOFF_DESIGNS=iwate_bf_eco2 SIGNOFF_OPTIONS=--release` on a clean checkout of 6fd39cb gave SIGNOFF PASS (31 passed, the record check included) and 7 of 7 own checks, and `SIGNOFF_DESIGNS="iwate_bf iwate_bf_eco1"` on a clean checkout of 949aa9c gave SIGNOFF PASS for both within their recorded figures, each with 6 of 6 own checks (run 2026-12-22-release-1.2). The whole of `make signoff` thus ran, split over two clean checkouts; a single run of all three designs in one checkout was not made. Later commits change only documents and run records.

| Target of the spare stage | Limit | Measured | Run |
|---|---|---|---|
| Sign-off of `iwate_bf_eco2` | SIGNOFF PASS with the same limits, frozen check included | SIGNOFF PASS, 30 passed | eco2-signoff |
| Sign-off of `iwate_bf` and `iwate_bf_eco1` | still SIGNOFF PASS, figures within runs/signoff.csv | SIGNOFF PASS for both with the release bars, record check included; own checks 6 of 6 each | release-1.2 |
| Spares | about 90 clusters of the listed set (about 2,200 cells); every placed cell within 40 um of a cluster; 0 released cells moved | 95 clusters, 2,280 cells (271 um2); worst reach 34.32 um; 0 moved | eco2, eco2-signoff (`make checks-eco2`) |
| Nets rerouted | the tie nets alone | 190, the 190 tie nets | eco2-signoff |
| Released paths | none loses more than 1 ps: setup at least +1.7 ps, hold at FF at least +6.8 ps | setup +2.726 ps (release 1.1 +2.729 ps, `out_tready`), hold +7.811 ps (+7.750 ps) | eco2-signoff |
| March and first-failure record | 41,059 cycles; every run of the bench passes on the RTL and the release 1.2 netlist | 41,059 cycles; 12 runs pass on the RTL and both netlists | eco2-signoff (bench, gatesim) |
| Functional macro paths, `func` and `bist` | at least 30 ps at SS, extracted | 64.2 ps; `bist` legs 51.3 ps | eco2-signoff (`make checks-eco2`) |
| Scan | release 1.1's 32 chains shifted through the release 1.2 netlist; no spare on a chain | 32 chains of 426 and 427 shifted, 0 macros accessed; 2,090 spares off the chains, every input tied | eco2-signoff (`make checks-eco2`) |
| Static IR drop | at most 3% per rail | 2.16% | eco2-signoff |

**Release 1.1** is the design after the ECO, `iwate_bf_eco1`, commit 0852433. Its RTL and bench changes are the patches in
eco/, which make applies to copies of rtl/ and tb/, and `make eco1` builds its layout from release 1.0's final
layout by a scripted ECO stage (runs/2026-12-21-eco1). `make signoff` builds both designs from a clean checkout
and runs the sign-off and the project's own checks on each. The run of record of the ECO,
`make signoff SIGNOFF_DESIGNS=iwate_bf_eco1 SIGNOFF_OPTIONS=--record` on a clean checkout of commit fdedfc2,
gave SIGNOFF PASS for `iwate_bf_eco1` in `func`, `bist` and `shift`, with the same limits as `iwate_bf` and the
frozen check, and the six own checks passed (run 2026-12-21-eco1-signoff). With the release bars,
`make signoff SIGNOFF_DESIGNS=iwate_bf_eco1 SIGNOFF_OPTIONS=--release` on a clean checkout of 0852433 gave SIGNOFF
PASS for `iwate_bf_eco1` (31 passed, the record check included), and `SIGNOFF_DESIGNS=iwate_bf` on a clean
checkout of fdedfc2 gave SIGNOFF PASS for `iwate_bf` within its recorded figures, each with the six own checks
passed (run 2026-12-21-release-1.1). Later commits change only documents and run records.

| Target of the ECO | Limit | Measured | Run |
|---|---|---|---|
| Sign-off of `iwate_bf_eco1` | SIGNOFF PASS, frozen check included | SIGNOFF PASS | eco1-signoff |
| Sign-off of `iwate_bf` | still SIGNOFF PASS, figures within runs/signoff.csv | SIGNOFF PASS with the release bars, record check included | release-1.1 |
| March of all 40 macros | within 45,000 cycles, pass per macro | 41,059 cycles, on the RTL and on both netlists of the ECO | eco1-signoff (bench, gatesim) |
| BIST_FIRST_FAIL | correct for the listed faults, resets and back-to-back runs | every case of the bench's 12 runs passes on the RTL and on both netlists | eco1-signoff (bench, gatesim) |
| Functional macro paths, `func` and `bist` | at least 30 ps at SS, extracted | 64.2 ps (`fakeram_256x64` read data out); `bist` legs 51.3 ps | eco1-signoff, `make checks-eco1` |
| Voxel output stage | untouched; `out_tready` no worse than +0.9 ps | no cell, net or leaf changed; `out_tready` +2.7 ps | eco1-signoff |
| Scan | 32 chains within one flip-flop, shifted through the ECO netlist | 32 chains of 426 and 427, shifted, no macro access | eco1-signoff, `make checks-eco1` |
| Cells added, moved; nets rerouted | at most 1,350, 0 and 3,000 | 1,127 added, 0 moved, 2,010 rerouted (175 removed) | eco1-signoff |
| Setup and hold, every mode and corner | no negative slack | setup +2.7 ps (`func`, `bist`), shift +3.47 ns; hold +7.8 ps (FF) | eco1-signoff |

**Release 1.0** is commit e258bac. `make signoff SIGNOFF_OPTIONS=--release` on a clean checkout of it gave
SIGNOFF PASS with the release bars and the project's six own checks passed (run 2026-12-21-release), with the
same figures as the run of record.

**Signed off.** `make signoff SIGNOFF_OPTIONS=--record` on a clean checkout of commit 472e84b, the run of record,
gave SIGNOFF PASS for `iwate_bf` in the `func`, `bist` and `shift` modes, and the project's six own checks passed
(run 2026-12-21-signoff-3). Commit e258bac adds only its recorded figures and picture. The pending
list is empty. Since the design is one level, sign-off's timing is the flat timing. The figures below come from
that run and that commit unless the run column names another.

The RTL is frozen. The outline is fixed in the floorplan settings: core 493.83 x 318.06 um (157,068 um2), die
498.15 x 322.38 um, at 62.00% starting utilization in this run (61.96% at the freeze, run 2026-12-21-route-c2).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup at SS, every mode, extracted | no negative slack | +0.9 ps (func, bist: `out_tready` into the voxel skid register), shift +3.48 ns | signoff-3 |
| Hold at SS, TT and FF, every mode | no negative slack | +7.7 ps (FF, `out_tready` into `out_tvalid`) | signoff-3 |
| Voxel port paths at SS | aim of 20 ps | `out_tready` +0.9 ps (missed), outputs +82.8 ps | signoff-3 |
| Functional paths into and out of macros, with the test multiplexer | at least 30 ps at SS, extracted | 64.0 ps (`fakeram_256x64` read data out); bist legs 64.0 ps | signoff-3, `make checks` |
| Line rate | 16,384 / C cycles a line | 8,192 cycles at C = 2 | bench `workload` |
| March test of all 40 macros | within 45,000 cycles, pass per macro | 41,059 cycles on the RTL and the final netlist; a stuck bit fails exactly its macro in both | bench and gatesim `mbist`, `mbist_fault` |
| Spectrum address to beam sum | at most 10 cycles | 8 cycles | `make check-beam-latency` |
| Echo record acceptance | at least every 4,096 cycles | 3,584 cycles | bench `workload` |
| Placed standard cells | about 82,000 planned, C by the sizing rule; at C = 2, the lowest legal count, about 93,000 | 99,667 placed with the tree, repair and hold buffers (93,827 after detailed placement); 85,613 synthesized, against a ceiling of 164,000 | signoff-3 |
| Static IR drop | at most 3% per rail | VDD 1.68%, VSS 2.15% | signoff-3 |
| SLVT share | at most 35% of cells | 11.8% | signoff-3, `make checks` |
| Scan chains | 32, balanced | 32 of 421 to 422 flops, shifted through the final netlist, no macro access | signoff-3, `make checks` |
| Outline | die area at most 160,600 um2 | 160,594 um2 | signoff-3 |
| Power | (estimate) | 120.1 mW at TT over the form phase, 79.2 mW of it in the macros | signoff-3 |
| Coverage and mutants | 90% of lines and branches; 85% of mutants, 70% in control | 97.99% lines, 96.73% branches; 30 of 30, 20 of 20 | signoff-3 |
| DRC | no class beyond a stock block's | 0 markers beyond the 14 stock rules, in 330 sampled windows | signoff-3 |
| Crossings, LVS, routing, equivalence | clean | clean, 0 router violations, proved (see the run record for what the proofs leave out) | signoff-3 |

The fakerams have a typical timing view only, so every figure on a macro path carries a 10% derate and is an
estimate, as are the power of the macros (their stated figures) and the IR drop that rests on it.

Known weaknesses, each in its run record:

- Release 3.0: the clock tree answers the output registers' target latency with a different tree for every value
  (6 ps gave -2.1 ps before the late stage, 4, 5, 8 and 12 ps gave -21 to -47 ps), and a change of two scan
  connections gave -46 ps; the grade's closure rests on the one tree that 6 ps gives at these sources and 8 threads
  (run 2026-12-23-fast-route). The flow's timer read the grade's thinnest paths 5 to 22 ps apart from sign-off's.
- Release 3.0: the final stage returns SLVT cells to LVT by the setup at their outputs alone; the late stage now
  keeps the 77 registers that `out_tready` reaches at their flavour, but other capture registers can still lose
  hold that way. Sign-off reads `skid_valid`'s own clock branch about 5 ps later at FF than the flow's extraction
  (run 2026-12-23-fast-late-wires), a difference that was measured and not removed; its hold at sign-off is +2.0 ps.
- Release 3.0: in the patched output stage the complement of `out_tready` is one shared inverter, so the hold side
  of every select passes one gate more than the take side; the equivalence of the patched stage with release 1.3's
  cycle for cycle was not proved.
- Release 3.0: the stitch script keeps a synchronizer's first stage off a chain's end but not off the end of chain
  0's `reg_clk` segment; the grade mends this after routing in its late_wires stage, and release 1.0's script is
  unchanged.

- Release 2.0: the paths from `out_tready` close at SS by +2.658 ps, not the 20 ps aim. The flow's timer and
  sign-off's read these paths up to 6 ps apart in either direction, so the flow alone cannot tell a closing layout
  from a failing one (run 2026-12-23-square-route). Synthesis maps the unchanged voxel stage differently from
  release 1.0 and was not steered for it.
- Release 2.0: the release stage scripts run unchanged under `flow/square/stage.tcl`, which reads the derivative's
  settings and procedures after `flow/setup.tcl` and wraps `repair_timing`, `load_stage` and `stage_file`; a change
  of a release procedure's name or of a stage's name breaks the derivative without touching a release file. The
  derivative's floorplan check holds a copy of the release check's chain, pin, strap and spare rules, and a fix to
  one must go to both.
- Release 2.0: the repairs took out the input buffers of `scan_in[0]`, `[13]` and `[15]`, and the post-route stage
  puts them back; the first run of record failed sign-off's port-buffer rule on `scan_in[0]` (run
  2026-12-23-square-signoff).
- Release 2.0: the hand-off's timing abstracts read hold on `reg_addr[5]` to `[7]` up to 5.72 ps below flat timing
  at SS, over the check's 3 ps (pending row `handoff-square-timing`); the timing damage of the hand-off self-test
  then fails for that reason and is not seen to fail for its own. The abstract's session times the path with the
  same delays as flat timing, the exceptions that the abstract writer leaves out are not the cause, and the
  difference lies on the one decoder path into `u_regs.k0[9]` that the three bits share; what the abstract writer
  does there is not found (run 2026-12-23-release-2.0).
- Release 2.0: the manifest of release inputs lists the files that a release build read at 03e8cc5. A new make
  include (such as mk/square.mk, which adds the derivative to `make signoff`) is read by every build but cannot be
  listed there, and the specification and mk/ci.mk are left out with their reasons written in the manifest.
- Release 2.0: `make signoff SIGNOFF_DESIGNS=iwate_bf_square` also builds release 1.0's layout, because the
  sign-off recipe's build step falls back to the default target when no release design is named.
- Release 2.0: CI runs the derivative's flow through the post-route stages at 7 threads beside the release flow at
  8, on 15 cores.

- Release 1.3: the four released nets that only gain sinks are routed again whole, because the router gave a
  branch from held wiring no clean start (run 2026-12-22-eco3, passes 2 to 4). Their old wires reach M7, so the
  mask set is the twelve layers from V1 to M7, and the new routes, held to M2 to M4 at twice the spacing, are two
  to sixteen times the released lengths (`reg_clk` nets with nanoseconds of margin). Commit 4b2b071 claims six
  masks for the layer limit, which is wrong; 9a03157 corrects it.
- Release 1.3: sign-off's port budgets count from a register near the mean clock arrival, and the change of its
  clock arrivals by 0.008 ps or less made sign-off take another register at SS (350.680 ps in release 1.2, 349.513 ps
  in release 1.3, this project's own timing of sign-off's parasitics). Every port path moved with it by about
  1.2 ps, inputs for the better and outputs for the worse. The per-endpoint comparison passed, but a later change
  that moves the choice the other way can fail it on paths that the change does not touch.
- Release 1.3: the bench never reads STATUS before the start's snapshot arrives (every read straight after the
  start write already showed `bist_busy`), so that case of the go rule rests on the model's tests. The new bit 10
  can show one snapshot before `bist_busy` falls, which the interface description states. The plan's
  alternative to the busy read (`command_refused` = 0 after the start) is not part of the rule as built.
- Release 1.3: CI runs the metal stage on the release 1.2 that it builds from its own routed layout, against a
  fingerprint that it writes of that base, so the committed fingerprint is checked by `make eco3` and `make
  signoff` on a full build only. The self-tests of the fingerprint check, the GDS comparison and the slack
  comparison need release 1.2's layout and sign-off reports and are not in CI (`make compare-selftests`); nor
  are the bench mutants of the new read logic (`make eco3-mutants`, about 5.5 minutes).
- Release 1.3: the GDS comparison declares layer 31/0, where the GDS merge writes the macros' placement
  blockages and which the kit's layer map does not name, as a base layer. The fingerprint digests polygons in
  KLayout's text form and records the KLayout version; another version fails the check safe. The change list
  names nets of release 1.2's netlist and holds for that netlist alone.

- Release 1.2: the scratch session finds the spares that it must move from the router's messages and violation
  report, not from a check of its own, and the stage compares released wires with the start by their length and
  shape counts only; sign-off's frozen check and nets-rerouted figure judge them in full. The tie nets use M1 for
  short paths into pins, below the M2 at which the signal layers start, as the released nets do. The tie nets are
  not named in the frozen exceptions, because sign-off's frozen check counts them with their cells and refuses a
  name that matches no change (run 2026-12-22-eco2).
- Release 1.2: CI runs the spare stage on the ECO stage that it builds from the routed database, not on release
  1.1's final layout. The reach check counts tap cells, so its worst cell is a tap at the core's edge.
- Releases 1.1 and 1.2 share the bench patch. Its stuck-bit cases now put the bit in one word near the top of each
  macro kind, so the record's address field is checked away from 0; they always fail first in element 1 or 2 of
  the solid background, and only the all-word stuck case still checks address 0. The one-word expectations come
  from the bench alone, since the reference model has no one-word fault. Release 1.1's commit 0852433 holds the
  earlier bench, whose stuck cases all failed at word 0.

- Release 1.1: the bench plants its bit flips at fixed cycles, about 2,000 cycles from the nearest access of the
  word. A change of the march or of the bench steps before it moves them, and the bench then stops with a message
  rather than passing. Reads of the record during a march are checked only while BIST_CYCLES is below 40,960.
  The bench's 12 runs take about 24 s against sign-off's 40 s (24.2 s in run 2026-12-22-eco2-signoff), which
  leaves a thin margin on a loaded machine.
- Release 1.1: the ECO stage does no setup repair. On estimated wires the released paths read up to 70 ps worse
  than extracted, and the repair took its changes back for the hold slack they cost. The copied gates take the
  fastest flavour instead (SLVT 12.39%). The router reroutes neighbours of the changed nets, so sign-off counts
  2,010 rerouted nets against the 1,682 that the stage drew again (pass 12 of run 2026-12-21-eco1).
- Release 1.1: CI runs the ECO stage on the routed database that it builds, not on release 1.0's final layout,
  and judges it by router violations, slack and equivalence only.

- `out_tready` meets setup by 0.9 ps at SS, short of the 20 ps aim. The port's 440 ps budget and the clock
  tree's derates leave about 130 ps for two gates and a buffer tree, and the hold of the same registers bounds
  how late they can be clocked (run 2026-12-21-closure).
- The rtl check proves 12,145 of 13,529 register next states of the synthesized netlist against the RTL, and
  holds the rest to 20,000 random cycles. DRC samples 330 of 1,650 windows, and LVS traces metal to pins without
  device extraction, because the kit has no LVS deck.
- The hand-off checks leave the scan chain description and the shapes of the GDS unchecked, and compare each arc
  of the timing abstracts at one load only; the integration notes list what they leave open (run
  2026-12-21-handoff-2). The exception report lists the constraints' exceptions in its own script, and stops
  when the constraints hold one that it does not list (run 2026-12-21-exceptions).

## Hand-off views

`make handoff` builds every view of the final layout into `build/handoff/` (GDS, LEF abstract, Liberty timing
abstracts at SS and FF for `func`, the netlist with and without physical cells, SPEF per corner, one
standalone SDC per mode, and the scan chain description), and `make handoff-check` reads each back once and
compares it with the layout, the SS and FF abstracts with flat timing among them. `make handoff-check-selftest`
runs each check on a damaged copy of its view and passes only if the check fails. `make handoff-eco1` and
`make handoff-check-eco1` do the same for the functional ECO in `build/eco1/final/`, in folders of its own, and
`make handoff-eco2`, `make handoff-check-eco2` and `make handoff-check-selftest-eco2` for release 1.2 in
`build/eco2/final/`, with the spare list among the views, checked against the layout (7 of 7 and 7 of 7 on the
layout of run 2026-12-22-eco2). The
integration notes describe the views and checks, run 2026-12-21-handoff records the views of the signed-off
layout, and run 2026-12-21-handoff-2 the comparison at both corners and the self-test.

## Using the repository

The project needs the machine's `signoff` command (the sign-off), the four team tools named in
[tools/README.rst](tools/README.rst), and the open tools of the ASAP7 flow (OpenROAD, Yosys, Verilator, KLayout).
The formal check of the voxel output stage also needs SymbiYosys and the Yices solver.
Every command of the team tools, with its options, is in tools/.

| Command | What it does |
|---|---|
| `make ci` | the test command: the model's tests, the unit bench and formal proof of the voxel output stage with their self-test, sign-off's lock, design, bench, coverage and mutants checks, the flow at full size through detailed routing, sign-off's early check on the routed layout, equivalence of the routed netlist with the RTL, the floorplan check and the flow report check; then for release 1.1 sign-off's lock, design and bench checks on the patched sources, the ECO stage on the routed layout, its flow report check and its equivalence with the patched RTL; then for release 1.2 the spare stage on that ECO layout, the reach check, the spare checks' self-tests, the stage's report check and its equivalence; then for release 1.3 sign-off's bench checks on its patched sources, a fingerprint of CI's own release 1.2, the metal stage against it with its report check, the mask comparison, the spare checks' self-tests on used spares and the equivalence |
| `make final` | synthesis and layout to `build/final/iwate_bf.gds`, the netlist, DEF and picture; each stage saves `build/STAGE/iwate_bf.odb` and `.def` |
| `make signoff` | the four layouts, then for `iwate_bf`, `iwate_bf_eco1`, `iwate_bf_eco2` and `iwate_bf_eco3` the whole sign-off, and then the project's own checks on each; one after another, or two side by side on a machine with at least 90 GB of memory (`SIGNOFF_LANES=1` or `2` sets it) (`SIGNOFF_DESIGNS=` names a subset; `SIGNOFF_OPTIONS=--record` writes runs/signoff.csv, and `SIGNOFF_ECO3_OPTIONS` applies to release 1.3 alone) |
| `make eco1` | release 1.1: the patched sources in `build/eco1/src/`, their synthesis, and the ECO stage on `build/final/` to `build/eco1/final/iwate_bf.gds`, its netlist, DEF, chain description and picture |
| `make eco3` | release 1.3: the fingerprint check of the rebuilt release 1.2, the patched sources and their reference synthesis, and the metal stage on `build/eco2/final/` to `build/eco3/final/`, with the GDS, netlist, DEF, spare list with the used spares, chain report, and pictures of the layout and of the change |
| `make checks-eco3`, `make checks-eco3-selftest`, `make compare-selftests`, `make equiv-eco3`, `make eco3-bench`, `make eco3-mutants` | the own checks on release 1.3 with the fingerprint check, the mask comparison and the per-endpoint slack comparison against release 1.2's sign-off; the spare checks' self-tests on used spares; the three comparisons' self-tests; equivalence with the patched RTL; sign-off's bench on the patched sources; the bench on three mutants of the new read logic |
| `make handoff-eco3`, `make handoff-check-eco3`, `make handoff-check-selftest-eco3` | the views of release 1.3, the spare list with its used columns among them, their read-back checks and the damaged-view self-test |
| `make eco2` | release 1.2: the spare stage on `build/eco1/final/` to `build/eco2/final/`, with the GDS, netlist, DEF, spare list, chain report and description, and pictures of the layout and of the clusters |
| `make checks-eco2`, `make checks-eco2-selftest`, `make equiv-eco2` | the own checks on the layout with spares, the reach check among them; the self-tests of the spare checks (chain writer, floorplan check, scan shift check, reach check) on damaged copies; equivalence of its netlist with the patched RTL |
| `make handoff-eco2`, `make handoff-check-eco2` | the views of the layout with spares, the spare list among them, and their read-back checks |
| `make eco1-bench`, `make checks-eco1`, `make equiv-eco1` | sign-off's lock, design and bench checks on the patched sources; the own checks on the ECO's layout; equivalence of the ECO's netlist with the patched RTL |
| `make handoff`, `make handoff-check` | the hand-off views of the final layout, and their read-back checks |
| `make handoff-check-selftest` | each read-back check on a damaged view, where it must fail |
| `make handoff-eco1`, `make handoff-check-eco1` | the same views and checks for the layout in `build/eco1/final/` |
| `make checks` | the project's own checks of targets that sign-off does not measure |
| `make reports` | timing of the placed design in each mode at both corners |
| `make exception-reports` | endpoints and hidden slack of each timing exception in each mode, on the final layout; stops when the constraints and the report's list of exceptions differ |
| `make exception-reports-selftest` | the exception report on a changed copy of the constraints, which it must refuse |
| `make test-voxel-out`, `make test-voxel-out-selftest` | the unit bench and the formal proof of the voxel output stage, and their run on a broken copy of it |
| `tb/run_bench.sh all` | the testbench, every run of `tb/runs.txt` |
| `python3 model/make_cases.py` | regenerates the testbench cases from the model |

`build/` is a link to a cache folder, made by hand and not committed, so CI and release runs start empty.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog, one module per file; `bf_pkg.sv` holds the lane count and pipeline constants |
| tb/ | the self-checking testbench and the behavioural macro models |
| eco/ | releases 1.1 to 1.3: the RTL and bench patches, the design descriptions of the patched sources, release 1.3's change list and the fingerprint of release 1.2's final layout |
| model/ | the bit-exact reference model |
| tests/ | model tests, the generated cases and the harnesses of the project's checks |
| constraints/ | SDC by mode |
| flow/ | layout scripts by stage |
| scripts/ | checks, generators and flow utilities |
| signoff/ | sign-off configuration, the locked limits and the pending list |
| runs/ | the runs table and a record of each run that decided something |
| doc/ | specification, interface, design review, integration notes, BIST and scan pin description |
| tools/ | everything that names the team's synthesis, layout, simulation and equivalence tools |
