# Romblon-HTC

Romblon-HTC is a two-pixel HLG/PQ transcoder with the system-gamma OOTF and its inverse. It takes two pixels per beat on a valid/ready stream, converts each through decode tables, a luminance-driven gain (log2, frame exponent, exp2, peak rescale) and encode tables, and returns them with a fixed latency of 28 core cycles. A register ring loads the tables and the frame parameters and starts the memory test. The block is one flat ASAP7 macro with 16 SRAM macros, built for 1.0 GHz at the SS corner, with MBIST and 8 scan chains.

![Routed layout](runs/routed.png)

## Status

The design is **signed off**: `signoff run signoff/romblon.toml --record` on the database of route-11 ended in SIGNOFF PASS (29 checks passed; frozen, antenna, rebuilt, levels and, in a recording run, record not applicable) and wrote `runs/signoff.csv`. route-11 in [runs/](runs/runs.rst) is `make signoff` at commit 454b7aa, whose own run of the command failed only `record`, against the figures of route-04. The figures below come from route-11. Two plan items stay open in [signoff/pending](signoff/pending): the cell count is over the plan, and the ring node sits in the middle band rather than at the north edge centre. `make signoff` has run from an empty build folder twice (route-05 and route-07, 62 and 78 minutes); route-11 reused the synthesis and floorplan of route-07, whose sources had not changed.

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Throughput | 2 pixels per cycle | 2,000 pixels per kcycle | route-11, bench `test=workload` |
| Latency | at most 34 core cycles | 28 | route-11, bench `test=workload` |
| Clock | 1.0 GHz at SS, 0.63 V, 100 C | setup +32.6 ps at SS, hold +7.0 ps at FF, all three modes | route-11 |
| Cells | about 48,000 (ceiling 96,000) | 57,476 after synthesis at `MANTISSA_WIDTH` 14 | route-11 |
| Outline | width twice the height, 54% | die 222.48 x 111.24 um, 54.1% at the floorplan, 56.0% routed | route-11 |
| Static IR drop | within 2% per rail | 1.85% (estimate: the macros are abstracts with typical views) | route-11 |
| SLVT share | at most 25% of cells | 0% | route-11 |
| Routing | signals M2 to M7, supplies M8 and M9 | signals M2 to M7, no router violation | route-11 |
| MBIST | March C- on 16 macros within 4,000 cycles | 2,620 cycles (upper bound seen over the ring) | route-11, bench `test=mbist` |
| Scan | 8 chains within 5% | 8 chains of 830 and 831 flops; shift simulation passes | route-11 |
| DRC, LVS | no error beyond a stock block's | DRC clean on the 56 windows checked; LVS passes | route-11 |
| Floorplan | ring node at the north edge centre | in the middle band (open, `signoff/pending`) | route-11 |

Closed: the specification, the bit-exact model, the RTL (frozen at 245470a, with the changes listed in the plan's RTL freeze section, each for a sign-off report), the testbench (99.4% of lines and 98.5% of branches covered, 30 of 30 and 19 of 20 mutants caught; the survivor, `u_mbist.drain` stuck at 1, only moves the end of the memory test by one cycle, which the specification does not fix), the constraints of the three modes, placement, scan, the clock tree, routing and GDS, the comparison of the routed netlist with the RTL, and the project's own checks (four-state reset check, scan shift simulation, floorplan and target checks), each shown to fail on a planted fault.

Open: the cell count (57,476 against about 48,000) and the ring node's position, both in `signoff/pending`. A fence put the ring node at the north edge (route-07), but detailed routing around it did not converge in route-08, so it was taken out. The static IR drop leaves 0.15 points of the 2% limit, and the late tail of the clock tree in the lane regions has not been traced.

## Tools

The project needs the tools of this machine: OpenROAD-flow-scripts with OpenROAD and Yosys (with `read_slang`), Verilator, Icarus Verilog, KLayout with its Python module, Python 3 with NumPy, and the `signoff` command, which is the project's sign-off. Only SIGNOFF PASS from `signoff run signoff/romblon.toml` counts as signed off.

## Use

| Command | What it does |
| --- | --- |
| `make ci` | The test command, run by `.ci/run`: `signoff run --only lock,design,bench,coverage,mutants`, the flow through global placement, `signoff run --early` on the placed database, and the floorplan and scan check |
| `make final` | Synthesis and every own stage to the routed database and the GDS |
| `make signoff` | `make final` and `make views`, then the whole `signoff run`, the read-back of the views, the four-state reset check, the scan shift and scan capture simulations, the target check, the clock report by region and the power of func and shift |
| `make clock-report-cts` | The clock report by region on the tree stage's database, with wires estimated from placement |
| `make views` | The hand-off views in `build/views/`: GDS, netlists, SPEF, SDC by mode, the LEF abstract and the Liberty models |
| `make check-views` | Reads the views back as a top level does and holds them to the flat block and the last sign-off run |
| `make update-views` | Copies the built LEF and Liberty models into `views/` for a commit |
| `make cases` | Writes the vectors into `tests/cases/` from the model |
| `make model-test` | Holds the model to its accuracy figures |

`build/` holds every result and is never committed; it may be a link to a cache folder. A stage is redone when the content of its sources changes.

## Repository

| Folder | Contents |
| --- | --- |
| `doc/` | The plan (specification), the interface note, the hand-off views note, the arithmetic chapter, the review table |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | The top-level testbench, the macro models, the four-state reset check, the scan shift bench |
| `model/` | The bit-exact Python model, the vector generator, the accuracy test |
| `tests/` | Vectors written by the model (`cases/`), the faults planted to show that the own checks fail (`faults/`) and the top level of the views' read-back (`views/`) |
| `constraints/` | SDC for the modes `func`, `mbist` and `shift` |
| `flow/` | ORFS synthesis settings, the own Tcl stages and their make rules |
| `views/` | The LEF abstract and the Liberty models of the block, as `make views` writes them |
| `scripts/` | The project's own checks |
| `signoff/` | Sign-off configuration, the locked limits, the open items |
| `runs/` | The table of runs, the run records and the layout pictures |
