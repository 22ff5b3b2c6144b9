# Romblon-HTC 1.0

Romblon-HTC is a two-pixel HLG/PQ transcoder with the system-gamma OOTF and its inverse. It takes two pixels per beat on a valid/ready stream, converts each through decode tables, a luminance-driven gain (log2, frame exponent, exp2, peak rescale) and encode tables, and returns them with a fixed latency of 28 core cycles. A register ring loads the tables and the frame parameters and runs the memory test. The block is one flat ASAP7 macro, 222.48 x 111.24 um, with 16 SRAM macros, built for 1.0 GHz at the SS corner, with MBIST and 8 scan chains.

![Routed layout](runs/routed.png)

## Status

Release 1.0 is **signed off**, but it does not rebuild exactly. route-15, `make signoff` at commit 76f6265 from a fresh checkout with an empty build folder (125 minutes), ended in `SIGNOFF FAIL romblon (not signed off): 30 passed; failed: rebuilt`, because twelve entries of the SS timing model differed from the committed ones by up to 2.1 ps (ten at TT and FF). Every other check and every script of our own passed there. The cause is the tree stage, whose mirroring step does not repeat between clean builds (below). Release 1.1 mends it.

Release 1.0 was signed off as follows. route-14 in [runs/](runs/runs.rst) is `make signoff` at commit ee61a7e from a fresh clone with an empty build folder (74 minutes). Its sign-off run ended in SIGNOFF PASS with 31 checks passed (frozen, antenna and levels not applicable: nothing is frozen, the kit has no antenna rules and there is no hardened sub-block), every script of our own passed, and `signoff run signoff/romblon.toml --release` on its database ended in SIGNOFF PASS with nothing open. `signoff/pending` is empty. route-14 ended with the same netlist and DEF as route-13, the clean build before it at commit 1cf3e8e, whose committed views had come from an earlier build and failed the rebuilt check (run record route-13-14). The figures below come from route-13 and route-14, which agree. Later commits hold documents and run records only.

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Throughput | 2 pixels per cycle | 2,000 pixels per kcycle | route-14, bench `test=workload` |
| Latency | at most 34 core cycles | 28 | route-14, bench `test=workload` |
| Clock | 1.0 GHz at SS, 0.63 V, 100 C | setup +30.5 ps at SS, hold +6.8 ps at FF, all three modes | route-13, route-14 |
| Cells | 57,476 at `MANTISSA_WIDTH` 14, by unit in the plan (ceiling 96,000) | 57,476 after synthesis, 62,369 routed | route-13, route-14 |
| Outline | 222.48 x 111.24 um, 54% | die 24,749 um2, width over height 2.00, 56.6% routed | route-13, route-14 |
| Static IR drop | within 2% per rail | 1.16% on VDD, 1.12% on VSS (estimate: the macros have typical views only) | route-13, route-14 |
| SLVT share | at most 25% of cells | 0% | route-13, route-14 |
| Routing | signals M2 to M7, supplies M8 and M9 | signals M2 to M7, no router violation | route-13, route-14 |
| MBIST | March C- on 16 macros within 4,000 cycles | 2,620 cycles; every fault class of the model caught on its macro alone | route-14, bench `test=mbist` and `test=faults` |
| Scan | 8 chains within 5% | 8 chains of 830 and 831 flops; shift passes; 660 of 660 macro inputs observed, no unknown captured | route-13, route-14 |
| Clock tree | clock-pin slew at most 60 ps at TT | 42.2 ps; lane skew at SS 21 to 36 ps | route-13, route-14 |
| DRC, LVS | no error beyond a stock block's | DRC clean on the 56 windows checked; LVS passes | route-13, route-14 |
| Floorplan | lanes north and south, pins by edge, ring node placed by the placer in the middle band | as planned; ring port registers within 42 um of their pins | route-13, route-14 |

Closed: the specification with the cell count by unit, the bit-exact model, the RTL (frozen at 245470a, with the changes listed in the plan's RTL freeze section), the testbench (12 runs, 99.4% of lines and 98.5% of branches covered, 30 of 30 and 19 of 20 mutants caught), the constraints of the three modes, placement, scan, the clock tree, the grid, routing and GDS, the comparison of the routed netlist with the RTL, the hand-off views with their read-back, and our own checks (four-state reset check, scan shift and scan capture simulations, floorplan, target and view checks), each shown to fail on a planted fault. The review findings and their runs are in the design review.

Open, and known weaknesses:

- The mutant `u_mbist.drain` stuck at 1 survives. It moves the end of the memory test by one cycle, which the specification leaves free, and a run with a fault that only the last read sees still reports it (design review, I-3).
- Every figure that involves the SRAM macros rests on their typical-only views, and the DRC deck ran on 56 of the 276 windows, as the sign-off command chooses.
- Hold at FF keeps only 6.8 ps of margin.
- The Liberty models of release 1.0 read input setup at SS up to 8 ps better than the flat block. Those built since run views-02 read no port better than the flat netlist at SS, TT and FF within the edge rates and loads that the integration notes allow, and up to 15 ps worse at SS (note on the hand-off views). No top-level LVS or placement was run with the views.
- Scan capture runs at the shift rate only.
- The flow does not always repeat exactly between clean builds. The mirroring step of the tree stage gave 7 or 8 cells another orientation in each of route-12, route-13 and route-14. route-13 and route-14 still ended with the same netlist and layout, but route-12 did not, and its Liberty models differed from route-13's by up to 1.6 ps, over the rebuilt check's tolerance. Run with one thread, the tree stage repeated exactly twice, which was not tried through a whole build (run record route-13-14).

## Hand-off

`make views` builds the GDS, the netlists, one SPEF for every corner, the SDC of each mode, the LEF abstract and the Liberty models of `func` at SS, TT and FF into `build/views/`, and the LEF and the Liberty models are also committed in `views/`. The integration notes give the pins, port budgets, clock insertion delays, resets, power and test access, the interface note the ports, registers, ring protocol and the BIST access frames, and the release note the measures of this release.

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
