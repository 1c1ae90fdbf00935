# iwate-bf

iwate-bf is one of eight slices of a frequency-domain 3D ultrasound beamformer. It turns the echo records of a
Walsh-coded shot from a 32-transmit, 32-receive matrix probe into spectra, and forms 512 of the volume's 4,096 lines
by delay-and-sum in the frequency domain, matched filtering against the reference beam and a 512-point inverse FFT.
It is one flat level, `iwate_bf`, on ASAP7 at 1.47 GHz (680 ps), with 40 SRAM macros, memory BIST across all of
them, full scan with clock gating, and three timing modes (`func`, `bist`, `shift`). The lane count C is 2.

![routed layout](runs/pictures/2026-12-21-route-c2.png)

The specification is [doc/spec.rst](doc/spec.rst), the ports, records, registers and resets are in
[doc/interface.rst](doc/interface.rst), and the review cases are in [doc/design_review.rst](doc/design_review.rst).
What a parent design must provide is in [doc/integration.rst](doc/integration.rst), and the BIST and scan pins
for the test team are in [doc/test.rst](doc/test.rst).

## Status

**Not signed off.** The design is routed at full size with a filled GDS, and the whole sign-off has run twice
(runs/2026-12-21-signoff-1 and -2). The open items are the supply grid's via stacks (two DRC rules), the raw
register reset reaching registers past its synchronizer after synthesis (crossings), 7.6 ps of setup on the
`out_tready` path, and 0.008 points of IR drop over the limit on VDD. Every open item stands in
[signoff/pending](signoff/pending) with its figure and cause. Since the design is one level, sign-off's timing is
the flat timing. The last commit changes the synthesis and the reset constraints after signoff-2; its layout has
passed sign-off's early check and CI, not yet a whole run.

The RTL is frozen. The outline follows from the frozen RTL's synthesized area: core 493.8 x 318.1 um
(157,068 um2) at 61.96% starting utilization, measured by the floorplan stage in run 2026-12-21-route-c2.
Later RTL changes need a reason from a report, a review or a failing test.

Figures come from the runs named in runs/.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup at SS, all modes, extracted | no negative slack | -7.6 ps (func, bist; +2.9 ps in signoff-1), shift +3.56 ns | signoff-2 |
| Hold at SS and FF, all modes | no negative slack | +7.0 ps (FF) | signoff-2 |
| Functional paths into and out of macros | at least 30 ps at SS | 76.6 ps | route-c2, `make checks` |
| Line rate | 16,384 / C cycles a line | 8,192 cycles at C = 2 | bench `workload` |
| March test of all 40 macros | within 45,000 cycles, pass per macro | 41,059 cycles, all pass; a stuck bit fails exactly its macro | bench `mbist`, `mbist_fault` |
| Spectrum address to beam sum | at most 10 cycles | 8 cycles | `make check-beam-latency` |
| Echo record acceptance | at least every 4,096 cycles | 3,584 cycles | bench `workload` |
| Placed standard cells | about 82,000, C by the sizing rule | 92,769 placed, 99,855 routed (C = 4 gave 111,565 placed) | trial-c2, route-c2 |
| Static IR drop | at most 3% per rail | VDD 3.008% (2.50% in signoff-1), VSS below 3% | signoff-2 |
| SLVT share | at most 35% of cells | 30.0% | route-c2 |
| Scan chains | 32, balanced | 32 of 419 to 420 flops, shifted clean, no macro access | route-c2, `make checks` |
| Outline | about 3:2 at 62% | 493.8 x 318.1 um, 61.96% | route-c2 |
| Power | (estimate) | 124 mW at TT over the form phase | signoff-2 |
| Coverage and mutants | 90%, 26 of 30, 14 of 20 | 97.98% lines, 96.55% branches; 30 of 30, 20 of 20 | signoff-1 |
| DRC | clean | 998 markers of M6.W.2 and V7.M7.EN.1 in the supply via stacks | signoff-2 |
| LVS, routing, equivalence | clean | clean, 0 router violations, proved | signoff-1 |

Not done yet: the hand-off views (LEF, Liberty timing abstract, SPEF and per-mode SDC as make targets) and a
fix of the supply via stacks.

The fakerams have a typical timing view only, so every figure on a macro path carries a 10% derate and is an
estimate, as is the power of the macros (their stated figures).

## Using the repository

The project needs the machine's `signoff` command (the sign-off), the four team tools named in
[tools/README.rst](tools/README.rst), and the open tools of the ASAP7 flow (OpenROAD, Yosys, Verilator, KLayout).
Every command of the team tools, with its options, is in tools/.

| Command | What it does |
|---|---|
| `make ci` | the test command: the model's tests, sign-off's lock, design, bench, coverage and mutants checks, the flow at full size through detailed routing, sign-off's early check on the routed layout, equivalence of the routed netlist with the RTL, the floorplan check and the flow report check |
| `make final` | synthesis and layout to `build/final/iwate_bf.gds`, the netlist, DEF and picture; each stage saves `build/STAGE/iwate_bf.odb` and `.def` |
| `make signoff` | the final layout, the whole sign-off, then the project's own checks |
| `make checks` | the project's own checks of targets that sign-off does not measure |
| `make reports` | timing of the placed design in each mode at both corners |
| `make exception-reports` | endpoints and hidden slack of each timing exception in each mode, on the final layout |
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
