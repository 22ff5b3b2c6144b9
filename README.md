# Romblon-HTC

Romblon-HTC is a two-pixel HLG/PQ transcoder with the system-gamma OOTF and its inverse. It takes two pixels per beat on a valid/ready stream, converts each through decode tables, a luminance-driven gain (log2, frame exponent, exp2, peak rescale) and encode tables, and returns them with a fixed latency of 28 core cycles. A register ring loads the tables and the frame parameters and starts the memory test. The block is one flat ASAP7 macro with 16 SRAM macros, built for 1.0 GHz at the SS corner, with MBIST and 8 scan chains.

![Routed layout](runs/routed.png)

## Status

The design is **not signed off**. It is routed to GDS. The last full sign-off run, route-04 in [runs/](runs/runs.rst) on the database of route-03, passed 28 checks and recorded its figures in `runs/signoff.csv`. One check stays open and stands in [signoff/pending](signoff/pending): `rtl`, because registers held in unpacked arrays carry other names in the netlist than in the RTL, so the comparison with the RTL cannot pair them (route-02). That run also failed `record` on the pending row of the file it was writing, which is now removed. The figures below come from route-03, on the RTL of commit 245470a and the flow of commit c106bc2.

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Throughput | 2 pixels per cycle | 2,000 pixels per kcycle | route-03, bench `test=workload` |
| Latency | at most 34 core cycles | 28 | route-03, bench `test=workload` |
| Clock | 1.0 GHz at SS, 0.63 V, 100 C | setup +34.6 ps at SS, hold +6.2 ps at FF, all three modes | route-03 |
| Cells | about 48,000 (ceiling 96,000) | 57,615 after synthesis at `MANTISSA_WIDTH` 14 | route-03 |
| Outline | width twice the height, 54% | die 222.48 x 111.24 um, 54.1% at the floorplan, 56.7% routed | route-03 |
| Static IR drop | within 2% per rail | 1.85% (estimate: the macros are abstracts with typical views) | route-03 |
| SLVT share | at most 25% of cells | 0% | route-03 |
| Routing | signals M2 to M7, supplies M8 and M9 | signals M2 to M7, no router violation | route-03 |
| MBIST | March C- on 16 macros within 4,000 cycles | 2,620 cycles (upper bound seen over the ring) | route-03, bench `test=mbist` |
| Scan | 8 chains within 5% | 8 chains of 830 and 831 flops; shift simulation passes | route-03 (`faults`), route-01 |
| DRC, LVS | no error beyond a stock block's | DRC clean on the 56 windows checked; LVS passes | route-03 |

Closed: the specification, the bit-exact model, the RTL (frozen at 245470a), the testbench (99.4% of lines and 98.5% of branches covered, 30 of 30 and 19 of 20 mutants caught), the constraints of the three modes, placement, scan, the clock tree, routing and GDS, and the project's own checks (four-state reset check, scan shift simulation, floorplan and target checks), each shown to fail on a planted fault. Open: `rtl`, the cell count over the plan, and the ring node's position, all in `signoff/pending`. `make signoff` has not yet been run from a clean checkout.

## Tools

The project needs the tools of this machine: OpenROAD-flow-scripts with OpenROAD and Yosys (with `read_slang`), Verilator, Icarus Verilog, KLayout with its Python module, Python 3 with NumPy, and the `signoff` command, which is the project's sign-off. Only SIGNOFF PASS from `signoff run signoff/romblon.toml` counts as signed off.

## Use

| Command | What it does |
| --- | --- |
| `make ci` | The test command, run by `.ci/run`: `signoff run --only lock,design,bench,coverage,mutants`, the flow through global placement, `signoff run --early` on the placed database, and the floorplan and scan check |
| `make final` | Synthesis and every own stage to the routed database and the GDS |
| `make signoff` | `make final`, then the whole `signoff run`, the four-state reset check, the scan shift simulation, the target check and the clock report by region |
| `make cases` | Writes the vectors into `tests/cases/` from the model |
| `make model-test` | Holds the model to its accuracy figures |

`build/` holds every result and is never committed; it may be a link to a cache folder. A stage is redone when the content of its sources changes.

## Repository

| Folder | Contents |
| --- | --- |
| `doc/` | The plan (specification), the interface note, the arithmetic chapter, the review table |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | The top-level testbench, the macro models, the four-state reset check, the scan shift bench |
| `model/` | The bit-exact Python model, the vector generator, the accuracy test |
| `tests/` | Vectors written by the model (`cases/`) and the faults planted to show that the own checks fail (`faults/`) |
| `constraints/` | SDC for the modes `func`, `mbist` and `shift` |
| `flow/` | ORFS synthesis settings, the own Tcl stages and their make rules |
| `scripts/` | The project's own checks |
| `signoff/` | Sign-off configuration, the locked limits, the open items |
| `runs/` | The table of runs, the run records and the layout pictures |
