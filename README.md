# Romblon-HTC 1.2

Romblon-HTC is a two-pixel HLG/PQ transcoder with the system-gamma OOTF and its inverse. It takes two pixels per beat on a valid/ready stream, converts each through decode tables, a luminance-driven gain (log2, frame exponent, exp2, peak rescale) and encode tables, and returns them with a fixed latency of 28 core cycles. A register ring loads the tables and the frame parameters and runs the memory test. The block is one flat ASAP7 macro, 222.48 x 111.24 um, with 16 SRAM macros and 944 spare cells, built for 1.0 GHz at the SS corner, with MBIST and 8 scan chains.

![Routed layout](runs/routed.png)

## Status

Release 1.2 is revision 2 of the layout, made from release 1.1's routed database by a change in metal and vias alone. In revision 2, `pix_in_ready` stays low while a table word waits to enter the pipeline, so curves can be loaded during active video without losing words, and the ID register reads `0x5248_02MM`. The released RTL, bench, flow and `signoff/romblon.toml` are those of 1.1. The change is the patches in `eco/eco1/` and the scripted stage `make eco1` on revision 1's database, and revision 2 signs off at its own level, `romblon_eco1` (`signoff/romblon_eco1.toml`), with the same locked limits and a `[frozen]` table.

Release 1.2 is **signed off** at commit 82f3986. route-20 in [runs/](runs/runs.rst) is `make signoff FLOW_THREADS=6` at that commit in a fresh clone with an empty build folder (111 minutes). It built revision 1, the ECO stage and revision 2, and both levels ended in SIGNOFF PASS: `romblon` with 31 checks passed (frozen, antenna and levels not applicable) and `romblon_eco1` with 32 (antenna and levels not applicable; frozen passed). Every script of our own passed on both revisions. Its databases, GDS and views of revision 1 equal release 1.1's (route-16) in 28 of 28 files, and those of revision 2 equal route-18's, the GDS and SPEF without time stamps. Before it, route-19 was `make signoff FLOW_THREADS=6` at commit 3e1f1bc in a fresh clone with an empty build folder. It built revision 1, the ECO stage and revision 2's synthesis, and stopped at the views on a race between the two levels' make rules, which 82f3986 mends without touching a flow input. route-19b continued `make signoff` at 82f3986 in the same folder, and both levels ended in SIGNOFF PASS: `romblon` with 30 checks passed (lock, frozen, antenna and levels not applicable) and `romblon_eco1` with 31 (lock, antenna and levels not applicable). The lock check had no locked copy to compare with in that folder, and passed in route-18r. Every script of our own passed on both revisions. Revision 1's databases, views and GDS in route-19 equal release 1.1's (route-16) in 28 of 28 files, and revision 2's equal route-18's, the GDS and SPEF without time stamps. `signoff run --release` at 3e1f1bc on the pilot's databases ended in SIGNOFF PASS at both levels with nothing open (route-18r). Later commits hold documents and run records only. `signoff/pending` is empty.

Release 1.1, commit 4560e99, and release 1.0, commit ee61a7e, stay buildable as they are. 1.1 rebuilds exactly (run record route-16-17). 1.0 does not: a clean build of it differed in twelve entries of a timing model (route-15).

The figures below are of revision 2 and come from route-18, the pilot at the code of commit 3e1f1bc, unless another run is named. route-19 and route-20 reproduced route-18's ECO databases, GDS and views file by file.

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Throughput | 2 pixels per cycle | 2,000 pixels per kcycle | route-18, bench `test=workload` |
| Latency | at most 34 core cycles | 28 | route-18, bench `test=workload` |
| Table load during video | no word lost at the fastest burst (revision 2) | 0 of 640 words lost (revision 1's RTL: 640 of 640); 1,850 pixels per kcycle taken during the burst | route-18, bench `test=tables`; revision 1 by `test=burst` |
| Clock | 1.0 GHz at SS, 0.63 V, 100 C | setup +28.5 ps at SS, hold +6.7 ps at FF, all three modes | route-18 |
| Metal-only change | no cell added, moved or resized; base layers unchanged | 6 spare gates used, 17 nets routed again, 239 um of wire; masks M1 to M7 and V1 to V6 changed, every base layer unchanged | route-18, `make eco1` |
| Cells | 57,476 at `MANTISSA_WIDTH` 14, by unit in the plan (ceiling 96,000) | 57,487 after synthesis of the patched RTL, 63,314 routed, 944 of them spares | route-18 |
| Outline | 222.48 x 111.24 um, 54% | die 24,749 um2, width over height 2.00, 57.0% routed | route-18 |
| Static IR drop | within 2% per rail | 1.16% on VDD (estimate: the macros have typical views only) | route-18 |
| SLVT share | at most 25% of cells | 0% | route-18 |
| Routing | signals M2 to M7, supplies M8 and M9 | signals M2 to M7, no router violation | route-18 |
| MBIST | March C- on 16 macros within 4,000 cycles | 2,620 cycles, as in revision 1; every fault class of the model caught on its macro alone | route-18, bench `test=mbist` and `test=faults` |
| Scan | 8 chains within 5% | 8 chains of 830 and 831 flops; shift passes; 660 of 660 macro inputs observed, no unknown captured | route-18 |
| Clock tree | clock-pin slew at most 60 ps at TT | 44.9 ps, unchanged | route-18 |
| DRC, LVS | no error beyond a stock block's | DRC clean on the 56 windows checked; LVS passes | route-18 |
| Timing models | (integration) | no port better than the flat netlist by over 0.5 ps at SS, TT and FF in three cases | route-18, `make check-views-eco1` |
| Repeatability | (hand-off) | the ECO stage gave the same databases, GDS and SPEF in four runs, and two clean builds gave the same layouts and views of both revisions | route-18, route-19, route-20 |

Closed: the specification of both revisions with the cell count by unit, the bit-exact model, the RTL (frozen at 245470a, with the changes listed in the plan's RTL freeze section) and revision 2's patch, the testbench (12 runs, 99.4% of lines and 98.5% of branches covered on revision 2, 30 of 30 and 19 of 20 mutants caught), the constraints of the three modes, placement with the spare cells, scan, the clock tree, the grid, routing and GDS, the metal-only change with its frozen check, the comparison of the routed netlist with the RTL, the hand-off views of both revisions with their read-back, a build that repeats exactly, and our own checks (four-state reset check, scan shift and scan capture simulations, floorplan, target and view checks, the comparisons of two builds and of two GDS files by layer), each shown to fail on a planted fault or a differing input. The review findings and their runs are in the design review.

Open, and known weaknesses:

- The mutant `u_mbist.drain` stuck at 1 survives on both revisions. It moves the end of the memory test by one cycle, which the specification leaves free, and a run with a fault that only the last read sees still reports it (design review, I-3). No mutant of revision 2's ready term was drawn. A planted fault that removes it fails the bench (`ready_ignores_token`).
- The sign-off command allows twelve bench runs and revision 1 uses all twelve, so revision 2's burst cases run inside the tables run, in place of the two cases that asserted revision 1's behaviour, and `test=burst` runs them alone. The bench checks decode words entry by entry; the log2, exp2 and encode words of the load rewrite the tables' own contents, so a wrong write there would not show. Its model of the queue slots under a stall covers decode words, with stop and restart margins of its own.
- The global router of the ECO stage sees the held nets as special wiring and counts none of their capacity, so its guides ignore congestion. The detailed router routed the 17 nets without a violation, and the stage stops if any other net's wire changes.
- Every figure that involves the SRAM macros rests on their typical-only views, and the DRC deck ran on 56 of the 276 windows, as the sign-off command chooses.
- Hold at FF keeps only 6.7 ps of margin.
- The Liberty models have scalar checks, taken where the allowed edge rates make each worst, so they read up to 15 ps pessimistic at SS and hold only inside the ranges of the integration notes. The reset ports are not compared. No top-level LVS or placement was run with the views.
- Scan capture runs at the shift rate only.
- No spare flop has been used. A change that uses one must also stitch it into a chain, because the scan tests leave out every `spare_` flop.
- The legalizer of the global routing stage puts every cell back in its row's orientation, so the mirroring gain of about 1.9% of wire does not reach the routed layout.
- Repeatability was shown at six threads on one machine only.
- Probes with the router's own checker around the changed nets found markers in revision 1's own routing (corner spacing and end of line) that sign-off's routing check does not report. Revision 2 adds none beyond them. They were not pursued.

## Hand-off

`make views` builds revision 1's views into `build/views/` and `make views-eco1` revision 2's into `build/views_eco1/`: the GDS, the netlists, one SPEF for every corner, the SDC of each mode, the LEF abstract, the Liberty models of `func` at SS, TT and FF and the list of spare cells. The LEF, the Liberty models and the spare lists are also committed in `views/`, revision 2's as `views/romblon_eco1*`. The integration notes give the pins, port budgets, clock insertion delays, resets, power, test access and the input's behaviour during table loads, the interface note the ports, registers, ring protocol and the BIST access frames of both revisions, and the release note the changes and measures of each release.

## Tools

The project needs the tools of this machine: OpenROAD-flow-scripts with OpenROAD and Yosys (with `read_slang`), Verilator, Icarus Verilog, KLayout with its Python module, Python 3 with NumPy, GNU patch, and the `signoff` command, which is the project's sign-off. Only SIGNOFF PASS from `signoff run signoff/romblon.toml` and `signoff run signoff/romblon_eco1.toml` counts as signed off.

## Use

| Command | What it does |
| --- | --- |
| `make ci` | The test command, run by `.ci/run`: `signoff run --only lock,design,bench,coverage,mutants` at both levels, the flow through global placement, `signoff run --early` on the placed database, and the floorplan and scan check |
| `make final` | Synthesis and every own stage to revision 1's routed database and GDS |
| `make eco1` | The metal-only change on revision 1's database: revision 2's database, DEF, netlist, SPEF and GDS, with its report in `build/flow/reports/asap7/romblon/eco1/eco1_report.txt` |
| `make eco1-sources`, `make eco1-synth` | Revision 2's RTL and bench, patched copies under `build/eco1`, and the synthesis of its RTL |
| `make signoff` | Both revisions to GDS and views, then each level's `signoff run`, the read-back of the views, the four-state reset check, the scan shift and scan capture simulations and the target check, the two levels side by side, and for revision 1 the clock report by region and the power of func and shift |
| `make eco1-compare OTHER=DIR` | Compares this ECO run with another, file by file, GDS and SPEF without their time stamps |
| `make scan-capture` | The scan capture simulation of the final netlist with unknown macro outputs (`scan-capture-eco1` for revision 2) |
| `make mode-power` | Power and static drop of `func` and `shift` by one estimate |
| `make pictures` | The placed and routed layout and the drop map of the last sign-off run, into `runs/` |
| `make clock-report-cts` | The clock report by region on the tree stage's database, with wires estimated from placement |
| `make views`, `make views-eco1` | The hand-off views of each revision |
| `make check-views`, `make check-views-eco1` | Reads the views back as a top level does and holds them to the flat block and the level's last sign-off run |
| `make compare-builds OTHER=DIR` | Compares this build folder with another, file by file from placement to the views, GDS and SPEF without their time stamps |
| `make update-views`, `make update-views-eco1` | Copies the built LEF, Liberty models and spare list into `views/` for a commit |
| `make cases` | Writes the vectors into `tests/cases/` from the model |
| `make model-test` | Holds the model to its accuracy figures |

`build/` holds every result and is never committed; it may be a link to a cache folder. A stage is redone when the content of its sources changes.

## Repository

| Folder | Contents |
| --- | --- |
| `doc/` | The plan (specification), the interface note, the integration notes, the hand-off views note, the release note, the arithmetic chapter, the review table |
| `rtl/` | SystemVerilog, one module per file (revision 1) |
| `eco/` | Revision 2's patches of the RTL and the testbench, which make applies to copies |
| `tb/` | The top-level testbench, the macro models with their fault classes, the four-state reset check, the scan shift and scan capture benches |
| `model/` | The bit-exact Python model, the vector generator, the accuracy test |
| `tests/` | Vectors written by the model (`cases/`), the faults planted to show that the own checks fail (`faults/`) and the top level of the views' read-back (`views/`) |
| `constraints/` | SDC for the modes `func`, `mbist` and `shift` |
| `flow/` | ORFS synthesis settings, the own Tcl stages and their make rules |
| `views/` | The LEF abstract, the Liberty models and the spare cell list of each revision, as `make views` and `make views-eco1` write them |
| `scripts/` | The project's own checks |
| `signoff/` | Sign-off configuration of each level, the locked limits, the open items |
| `runs/` | The table of runs, the run records, the recorded sign-off figures and the pictures (layout and drop map) |
