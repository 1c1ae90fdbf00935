# iwate-bf

iwate-bf is one of eight slices of a frequency-domain 3D ultrasound beamformer. It turns the echo records of a
Walsh-coded shot from a 32-transmit, 32-receive matrix probe into spectra, and forms 512 of the volume's 4,096 lines
by delay-and-sum in the frequency domain, matched filtering against the reference beam and a 512-point inverse FFT.
It is one flat level, `iwate_bf`, on ASAP7 at 1.47 GHz (680 ps), with 40 SRAM macros, memory BIST across all of
them, full scan with clock gating, and three timing modes (`func`, `bist`, `shift`). The lane count C is 2.

![signed-off layout](runs/pictures/2026-12-21-signoff-3.png)

The specification is [doc/spec.rst](doc/spec.rst), the ports, records, registers and resets are in
[doc/interface.rst](doc/interface.rst), and the review cases are in [doc/design_review.rst](doc/design_review.rst).
What a parent design must provide is in [doc/integration.rst](doc/integration.rst), and the BIST and scan pins
for the test team are in [doc/test.rst](doc/test.rst).

## Status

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

- `out_tready` meets setup by 0.9 ps at SS, short of the 20 ps aim. The port's 440 ps budget and the clock
  tree's derates leave about 130 ps for two gates and a buffer tree, and the hold of the same registers bounds
  how late they can be clocked (run 2026-12-21-closure).
- The rtl check proves 12,145 of 13,529 register next states of the synthesized netlist against the RTL, and
  holds the rest to 20,000 random cycles. DRC samples 330 of 1,650 windows, and LVS traces metal to pins without
  device extraction, because the kit has no LVS deck.
- The hand-off checks leave the scan chain description and the shapes of the GDS unchecked, and compare each arc
  of the timing abstracts at one load only; the integration notes list what they leave open (run
  2026-12-21-handoff-2). The exception report lists the constraints' exceptions in its own script, so it must
  follow the constraints by hand.

## Hand-off views

`make handoff` builds every view of the final layout into `build/handoff/` (GDS, LEF abstract, Liberty timing
abstracts at SS and FF for `func`, the netlist with and without physical cells, SPEF per corner, one
standalone SDC per mode, and the scan chain description), and `make handoff-check` reads each back once and
compares it with the layout, the SS and FF abstracts with flat timing among them. `make handoff-check-selftest`
runs each check on a damaged copy of its view and passes only if the check fails. `make handoff-eco1` and
`make handoff-check-eco1` do the same for the functional ECO in `build/eco1/final/`, in folders of its own. The
integration notes describe the views and checks, run 2026-12-21-handoff records the views of the signed-off
layout, and run 2026-12-21-handoff-2 the comparison at both corners and the self-test.

## Using the repository

The project needs the machine's `signoff` command (the sign-off), the four team tools named in
[tools/README.rst](tools/README.rst), and the open tools of the ASAP7 flow (OpenROAD, Yosys, Verilator, KLayout).
The formal check of the voxel output stage also needs SymbiYosys and the Yices solver.
Every command of the team tools, with its options, is in tools/.

| Command | What it does |
|---|---|
| `make ci` | the test command: the model's tests, the unit bench and formal proof of the voxel output stage with their self-test, sign-off's lock, design, bench, coverage and mutants checks, the flow at full size through detailed routing, sign-off's early check on the routed layout, equivalence of the routed netlist with the RTL, the floorplan check and the flow report check |
| `make final` | synthesis and layout to `build/final/iwate_bf.gds`, the netlist, DEF and picture; each stage saves `build/STAGE/iwate_bf.odb` and `.def` |
| `make signoff` | the final layout, the whole sign-off, then the project's own checks (`SIGNOFF_OPTIONS=--record` writes runs/signoff.csv) |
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
| model/ | the bit-exact reference model |
| tests/ | model tests, the generated cases and the harnesses of the project's checks |
| constraints/ | SDC by mode |
| flow/ | layout scripts by stage |
| scripts/ | checks, generators and flow utilities |
| signoff/ | sign-off configuration, the locked limits and the pending list |
| runs/ | the runs table and a record of each run that decided something |
| doc/ | specification, interface, design review, integration notes, BIST and scan pin description |
| tools/ | everything that names the team's synthesis, layout, simulation and equivalence tools |
