# Romblon-HTC 1.1

Romblon-HTC is a two-pixel HLG/PQ transcoder with the system-gamma OOTF and its inverse. It takes two pixels per beat on a valid/ready stream, converts each through decode tables, a luminance-driven gain (log2, frame exponent, exp2, peak rescale) and encode tables, and returns them with a fixed latency of 28 core cycles. A register ring loads the tables and the frame parameters and runs the memory test. The block is one flat ASAP7 macro, 222.48 x 111.24 um, with 16 SRAM macros and 944 spare cells, built for 1.0 GHz at the SS corner, with MBIST and 8 scan chains.

![Routed layout](runs/routed.png)

## Status

Release 1.1 is **signed off** at commit 4560e99. route-17a and route-17b in [runs/](runs/runs.rst) are `make signoff` at that commit in two fresh clones with empty build folders, side by side at six threads (95 and 96 minutes). Both sign-off runs ended in SIGNOFF PASS with 31 checks passed (frozen, antenna and levels not applicable: nothing is frozen, the kit has no antenna rules and there is no hardened sub-block), the committed views equal to the rebuilt ones, and every script of our own passed in both. The two builds, and route-16 before them, agree file by file from synthesis to the GDS and every view, the GDS and SPEF without their time stamps (run record route-16-17). `signoff run signoff/romblon.toml --release` on route-16's and on route-17a's database at that commit ended in SIGNOFF PASS with nothing open. `signoff/pending` is empty.

Release 1.1 changes no RTL. It makes the build repeat exactly, writes timing models that never read better than the layout, adds spare cells for metal-only changes and ships one SPEF file (release note). Later commits hold documents and run records only.

Release 1.0, commit ee61a7e, was signed off from a clean build in route-14 and stays buildable as it is, but it does not rebuild exactly. route-15, `make signoff` at commit 76f6265 from a fresh checkout with an empty build folder (125 minutes), ended in `SIGNOFF FAIL romblon (not signed off): 30 passed; failed: rebuilt`, because twelve entries of the SS timing model differed from the committed ones by up to 2.1 ps (ten at TT and FF). Every other check and every script of our own passed there. The cause was the placer's mirroring step in the tree stage, which settled ties in an order that changed from run to run (run record tree-repeat).

The figures below come from route-16 at the code of commit 4560e99, and route-17a and route-17b reproduced its databases and views file by file.

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Throughput | 2 pixels per cycle | 2,000 pixels per kcycle | route-16, bench `test=workload` |
| Latency | at most 34 core cycles | 28 | route-16, bench `test=workload` |
| Clock | 1.0 GHz at SS, 0.63 V, 100 C | setup +28.5 ps at SS, hold +6.8 ps at FF, all three modes | route-16 |
| Cells | 57,476 at `MANTISSA_WIDTH` 14, by unit in the plan (ceiling 96,000) | 57,476 after synthesis, 63,314 routed, 944 of them spares | route-16 |
| Outline | 222.48 x 111.24 um, 54% | die 24,749 um2, width over height 2.00, 57.0% routed | route-16 |
| Static IR drop | within 2% per rail | 1.16% on VDD, 1.12% on VSS (estimate: the macros have typical views only) | route-16 |
| SLVT share | at most 25% of cells | 0% | route-16 |
| Routing | signals M2 to M7, supplies M8 and M9 | signals M2 to M7, no router violation | route-16 |
| MBIST | March C- on 16 macros within 4,000 cycles | 2,620 cycles; every fault class of the model caught on its macro alone | route-16, bench `test=mbist` and `test=faults` |
| Scan | 8 chains within 5% | 8 chains of 830 and 831 flops; shift passes; 660 of 660 macro inputs observed, no unknown captured; 32 spare flops off the chains | route-16 |
| Clock tree | clock-pin slew at most 60 ps at TT | 44.9 ps; lane skew at SS 20 to 36 ps | route-16 |
| DRC, LVS | no error beyond a stock block's | DRC clean on the 56 windows checked; LVS passes | route-16 |
| Floorplan | lanes north and south, pins by edge, ring node placed by the placer in the middle band | as planned; spare clusters within 22.4 um of every row | route-16 |
| Timing models | (integration) | no port better than the flat netlist by over 0.01 ps at SS, TT and FF in three cases; up to 15.2 ps pessimistic at SS | route-16, `make check-views` |
| Repeatability | (hand-off) | two clean builds and the pilot agree file by file, GDS and SPEF without time stamps | route-17a, route-17b |

Closed: the specification with the cell count by unit, the bit-exact model, the RTL (frozen at 245470a, with the changes listed in the plan's RTL freeze section), the testbench (12 runs, 99.4% of lines and 98.5% of branches covered, 30 of 30 and 19 of 20 mutants caught), the constraints of the three modes, placement with the spare cells, scan, the clock tree, the grid, routing and GDS, the comparison of the routed netlist with the RTL, the hand-off views with their read-back, a build that repeats exactly, and our own checks (four-state reset check, scan shift and scan capture simulations, floorplan, target and view checks, the comparison of two builds), each shown to fail on a planted fault or a differing input. The review findings and their runs are in the design review.

Open, and known weaknesses:

- The mutant `u_mbist.drain` stuck at 1 survives. It moves the end of the memory test by one cycle, which the specification leaves free, and a run with a fault that only the last read sees still reports it (design review, I-3).
- Every figure that involves the SRAM macros rests on their typical-only views, and the DRC deck ran on 56 of the 276 windows, as the sign-off command chooses.
- Hold at FF keeps only 6.8 ps of margin.
- The Liberty models have scalar checks, taken where the allowed edge rates make each worst, so they read up to 15.2 ps pessimistic at SS and hold only inside the ranges of the integration notes. The reset ports are not compared. No top-level LVS or placement was run with the views.
- Scan capture runs at the shift rate only.
- No spare cell was connected in a trial metal-only change.
- The legalizer of the global routing stage puts every cell back in its row's orientation, so the mirroring gain of about 1.9% of wire does not reach the routed layout. Flipping after it was not tried.
- Repeatability was shown at six threads on one machine only.

## Hand-off

`make views` builds the GDS, the netlists, one SPEF for every corner, the SDC of each mode, the LEF abstract, the Liberty models of `func` at SS, TT and FF and the list of spare cells into `build/views/`, and the LEF, the Liberty models and the spare list are also committed in `views/`. The integration notes give the pins, port budgets, clock insertion delays, resets, power and test access, the interface note the ports, registers, ring protocol and the BIST access frames, and the release note the measures of this release.

## Tools

The project needs the tools of this machine: OpenROAD-flow-scripts with OpenROAD and Yosys (with `read_slang`), Verilator, Icarus Verilog, KLayout with its Python module, Python 3 with NumPy, and the `signoff` command, which is the project's sign-off. Only SIGNOFF PASS from `signoff run signoff/romblon.toml` counts as signed off.

## Use

| Command | What it does |
| --- | --- |
| `make ci` | The test command, run by `.ci/run`: `signoff run --only lock,design,bench,coverage,mutants`, the flow through global placement, `signoff run --early` on the placed database, and the floorplan and scan check |
| `make final` | Synthesis and every own stage to the routed database and the GDS |
| `make signoff` | `make final` and `make views`, then the whole `signoff run`, the read-back of the views, the four-state reset check, the scan shift and scan capture simulations, the target check, the clock report by region and the power of func and shift |
| `make scan-capture` | The scan capture simulation of the final netlist with unknown macro outputs |
| `make mode-power` | Power and static drop of `func` and `shift` by one estimate |
| `make pictures` | The placed and routed layout and the drop map of the last sign-off run, into `runs/` |
| `make clock-report-cts` | The clock report by region on the tree stage's database, with wires estimated from placement |
| `make views` | The hand-off views in `build/views/`: GDS, netlists, SPEF, SDC by mode, the LEF abstract and the Liberty models |
| `make check-views` | Reads the views back as a top level does and holds them to the flat block and the last sign-off run |
| `make compare-builds OTHER=DIR` | Compares this build folder with another, file by file from placement to the views, GDS and SPEF without their time stamps |
| `make update-views` | Copies the built LEF, Liberty models and spare list into `views/` for a commit |
| `make cases` | Writes the vectors into `tests/cases/` from the model |
| `make model-test` | Holds the model to its accuracy figures |

`build/` holds every result and is never committed; it may be a link to a cache folder. A stage is redone when the content of its sources changes.

## Repository

| Folder | Contents |
| --- | --- |
| `doc/` | The plan (specification), the interface note, the integration notes, the hand-off views note, the release note, the arithmetic chapter, the review table |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | The top-level testbench, the macro models with their fault classes, the four-state reset check, the scan shift and scan capture benches |
| `model/` | The bit-exact Python model, the vector generator, the accuracy test |
| `tests/` | Vectors written by the model (`cases/`), the faults planted to show that the own checks fail (`faults/`) and the top level of the views' read-back (`views/`) |
| `constraints/` | SDC for the modes `func`, `mbist` and `shift` |
| `flow/` | ORFS synthesis settings, the own Tcl stages and their make rules |
| `views/` | The LEF abstract, the Liberty models and the spare cell list of the block, as `make views` writes them |
| `scripts/` | The project's own checks |
| `signoff/` | Sign-off configuration, the locked limits, the open items |
| `runs/` | The table of runs, the run records, the recorded sign-off figures and the pictures (layout and drop map) |
