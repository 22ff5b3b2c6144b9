# Romblon-HTC 1.7

Romblon-HTC is a two-pixel HLG/PQ transcoder with the system-gamma OOTF and its inverse. It takes two pixels per beat on a valid/ready stream, converts each through decode tables, a luminance-driven gain (log2, frame exponent, exp2, peak rescale) and encode tables, and returns them with a fixed latency of 28 core cycles. A register ring loads the tables and the frame parameters and runs the memory test. The block is one flat ASAP7 macro with 16 SRAM macros and about 950 spare cells, built for 1.0 GHz at the SS corner, with MBIST and 8 scan chains. It comes in two outlines: revision 2, 222.48 x 111.24 um, and the derivative `romblon_compact`, 198.72 x 99.36 um (pictured). The speed grade `romblon_1g2` is revision 2 laid out for 1.2 GHz in revision 2's outline and pins.

![Routed layout of the derivative](runs/compact_routed.png)

## Status

Release 1.7 adds a test and changes no RTL. The bench reads EXPONENT, RESCALE and OPTIONS at all 32 bits and expects 0 above each field, as the interface note gives for unused bits, where it compared only the fields of EXPONENT and RESCALE before. A fault of the ring node's read data that sets bit 16 of EXPONENT, or bit 31 of RESCALE, passed the bench of commit b8a3a65 and fails the new one (record bench-04). Release 1.7 is **signed off** at commit 5fe13dc. Run route-30, `make signoff FLOW_THREADS=5` of that commit in a fresh clone with an empty build folder, ran uninterrupted for 4 h 14 min and ended with exit code 0: SIGNOFF PASS at `romblon`, `romblon_eco1`, `romblon_compact` and `romblon_1g2` with 30 checks each (lock, frozen, antenna and levels not applicable), and every one of our own scripts passed at every level (record route-30). Its layouts are built from release 1.6's sources, and every sign-off figure equals route-29's. The two build folders were not compared file by file, because route-29's was not kept.

Release 1.6 mends three defects of the shared RTL, so it reaches every level: the core reset took a beat into the input port register at the edge that cleared it, a core reset could rewrite the table result and the BIST refusal before the ring had taken them, and BIST_BUSY and BIST_DONE could be read apart at the end of a test. The interface note gives the new reset edges (the first input transfer after a core reset is one edge later), the plan the two reset levels and the held answers, and the run record reset-01-03 the tests, each of which failed before the mends (`make unit-bench` and the bench's `test=resets`). Every level is laid out anew. Revision 2 now has a layout of its own from its own netlist in revision 1's outline and pins (`VARIANT=rev2`), because the metal-only stage of release 1.2 finds its gates by the shapes of release 1.1's netlist and stops on the new one. That stage stays in the tree outside `make signoff` and CI, and runs at commit be6ce65 (release 1.5). Revision 1's layout takes a hold ECO for scan shift on its routed database.

Release 1.6 also settles the speed grade's west input hold buffers in its hold ECO on extracted wires. On revision 2's new netlist the tree stage's repair had left up to three hold buffers on a west pixel input, and 74 inputs missed setup at SS by up to 28.7 ps (run route-24). The ECO now takes them out one at a time while setup is under 15 ps, puts one back where hold would fall under 5 ps, repairs every other path to 10 ps, resizes cells on each west path to centre it between setup and hold, and routes the whole block globally again (plan, speed grade section, and record route-25-26). A unit bench at the top level now runs design review C-1 to C-3.

Release 1.6 is signed off at commit 4b0a3d6. Run route-29, `make signoff FLOW_THREADS=5` of that commit in a fresh clone with an empty build folder, ran uninterrupted for 4 h 58 min and ended with exit code 0: SIGNOFF PASS at `romblon`, `romblon_eco1`, `romblon_compact` and `romblon_1g2` with 30 checks each (lock, frozen, antenna and levels not applicable), `rebuilt` and `record` among them, and every one of our own scripts passed at every level, the unit benches 15 of 15 among them (record route-29). The speed grade meets setup by +8.2 ps at SS and hold by +4.9 ps at FF. Its build equals route-28's file by file, and the other three levels equal route-27's, but for the build folder's name in the source attributes of the synthesized netlists. The run before it, route-27 of commit 7db1c8d, had failed the speed grade's `rebuilt`: its hold ECO worked through the west inputs in an order that followed the objects' addresses, which change from run to run, so each build gave another layout. Since commit f431a79 the order follows the names, and the speed grade's committed views are those of route-28 (record route-27-28). Commit 4b0a3d6 also states the condition under which the interface note's bounds on an output stall hold (release note); commit dd60ad1, after it and in that note only, corrects the number of beats that the input buffer holds ahead of the queued tokens from up to 3 to at most 2.

Release 1.5, commit be6ce65, corrects nine sentences of the interface note. Its RTL, bench and layouts are release 1.4's.

Release 1.4 adds the speed grade `romblon_1g2`: revision 2's function, latency and bench, laid out anew in revision 2's outline and pins with `core_clk` at 1.2 GHz (833 ps) at SS, so that one copy carries an 8K60 channel. Its RTL is revision 2's with one patch (`eco/1g2/rtl.patch`), proved equal to revision 2's output buffer at every output (`make prove-1g2-stream-out`). Its hold ECO on the routed database ends with a fine-delay step: a west input that repair leaves short takes another drive of the buffer on its path, within 10% of its input load (three BUFx2 became BUFx4 in route-23).

Release 1.4 is **signed off** at commit 65216dc. Run route-23 built it with `make signoff FLOW_THREADS=6` in a fresh clone with an empty build folder, and every level ended in SIGNOFF PASS on its databases: `romblon` with 30 checks passed, `romblon_eco1` with 31, `romblon_compact` with 30 and `romblon_1g2` with 30 (lock, frozen where the level has none, antenna and levels not applicable). The speed grade was built again from its hold stage after the view read-back found the first fine-delay cells (BUFx24) too heavy for the models, and `romblon` and `romblon_eco1` were signed off again on the same databases after their read-back had timed out under the load of route-24 running beside them (record route-23-24). The speed grade meets setup by +8.2 ps and hold by +0.9 ps at SS. Revision 1's figures equal release 1.3's (setup +28.5 ps, hold +6.8 ps at FF, 63,314 cells). Our own scripts passed at every level, but revision 1's and the derivative's clock report and mode power were stopped before their end and not run again.

Release 1.3 is signed off at commit a3b3c34 (route-22, `make signoff` in a fresh clone, SIGNOFF PASS at `romblon`, `romblon_eco1` and `romblon_compact`, and `--release` with nothing open). Release 1.2, commit 82f3986, release 1.1, commit 4560e99, and release 1.0, commit ee61a7e, stay buildable as they are. 1.2 and 1.1 rebuild exactly (run records eco1-18-19 and route-16-17). 1.0 does not: a clean build of it differed in twelve entries of a timing model (route-15).

The figures below are of release 1.7 from run route-30 (record route-30), unless another run is named, and equal release 1.6's from route-29. Route-29's revision 2 and derivative equal route-26's and route-24's builds file by file and its speed grade equals route-28's, but for the build folder's name in the synthesized netlists, so the rows that name those runs give route-29's and route-30's figures too.

| Target | Specification | Revision 2 | Derivative | Speed grade | Run |
| --- | --- | --- | --- | --- | --- |
| Throughput | 2 pixels per cycle | 2,000 pixels per kcycle | 2,000 pixels per kcycle | 2,000 pixels per kcycle at 0.833 ns | route-26, bench `test=workload` |
| Latency | at most 34 core cycles | 28 | 28 | 28 | same |
| Table load during video | no word lost at the fastest burst, at least 1,850 pixels per kcycle | 0 of 640 words lost, 1,850 pixels per kcycle | 0 of 640, 1,850 | 0 of 640, 1,875 (locked goal 1,875 at 1.2 GHz) | same, bench `test=tables` |
| Clock | 1.0 GHz at SS, 0.63 V, 100 C | setup +42.5 ps at SS, hold +7.5 ps at FF, all three modes | setup +41.6 ps at SS, hold +4.6 ps at FF, all three modes | 1.2 GHz: setup +8.2 ps at SS (`pix_in_ready`; +11.9 ps at the west inputs), hold +6.3 ps at SS and +4.9 ps at FF, all three modes | route-28 (speed grade), route-26 |
| Outline | width twice the height; derivative at most 19,800 um2 | 222.48 x 111.24 um (396 core rows), 24,749 um2, revision 1's pins | 198.72 x 99.36 um (352 core rows), 19,745 um2 | 222.48 x 111.24 um (396 core rows), 24,749 um2, revision 2's pins | route-24 |
| Utilization | 54% at the floorplan (revision 1); derivative by its outline | 53.9% at the floorplan, 56.6% routed | 68.0% at the floorplan, 71.4% routed | 56.9% routed | route-24, route-26 |
| Cells | 57,476 at `MANTISSA_WIDTH` 14, by unit in the plan (ceiling 96,000) | 56,677 synthesized, 62,313 routed | 56,677 synthesized, 62,116 routed | 56,787 synthesized, 62,961 routed | route-24, route-26 |
| Static IR drop | within 2% per rail | 1.17% on VDD | 1.13% on VDD | 1.39% on VDD | route-24, route-26 (estimates: the macros have typical views only) |
| SLVT share | at most 25% of cells | 0% | 0% | 0.20% at global routing (setup repair only) | route-26 |
| Routing | signals M2 to M7, supplies M8 and M9 | no router violation, no overflow at global routing | no router violation, no overflow at global routing | no router violation, no overflow at global routing, also in the hold ECO's second global route | route-26 |
| MBIST | March C- on 16 macros within 4,000 cycles | 2,620 cycles | 2,620 cycles | 2,666 cycles | bench `test=mbist` |
| Scan | 8 chains within 5% | 831 flops in each chain, shift and capture pass, 660 of 660 macro inputs observed | 831 flops in each chain, shift and capture pass, 660 of 660 macro inputs observed | 831 flops in each chain, shift and capture pass, 660 of 660 macro inputs observed | route-26 |
| Clock tree | clock-pin slew at most 60 ps at TT | 47.6 ps | 40.0 ps | 52.3 ps (41.1 ps in route-24, before the hold ECO routed the whole block globally again; 51.6 ps in route-26, 56.0 ps in route-27) | route-28 (speed grade), route-26 |
| DRC, LVS | no error beyond a stock block's | clean on the command's windows, LVS passes | clean on the command's windows, LVS passes | clean on the command's windows, LVS passes | route-26 |
| Timing models | (integration) | no port better than flat by over 0.5 ps | no port better than flat by over 0.5 ps | no port better than flat by over 0.5 ps | route-26 |
| Repeatability | (hand-off) | four builds (route-24 at 6 threads, route-26, route-27 and route-29 at 5) equal file by file but for the build folder's name in the synthesized netlist's source attributes | same | route-28's two builds and route-29 equal file by file but for that name; route-26 and route-27 differ from the hold ECO on, which worked in the order of object addresses (mended at f431a79) | route-24, route-26 to route-29 |

Closed: the specification of every level, with the derivative's outline, density budget, keep-outs and settings in the plan and its review findings X-1 to X-4, the speed grade's S-1 to S-5 and the reset change's C-1 to C-5, the bit-exact model, the RTL (frozen at 245470a, with the changes listed in the plan's RTL freeze section and the reset and crossing mends of release 1.6) and the patches of revision 2 and the speed grade, the testbench with its lengths derived from the two clock periods and its unit benches of the reset and crossing cases, the constraints of the three modes, placement with the spare cells, scan, the clock tree, the grid, routing and GDS of every level, the speed grade's output buffer proof and hold ECO, the comparison of the routed netlist with the RTL, the hand-off views of all four levels with their read-back, and our own checks (four-state reset check, scan shift and scan capture simulations, floorplan, target, view and pin checks, the congestion map, the router markers check, the comparisons of two builds and of two GDS files by layer), each shown to fail on a planted fault or a differing input. The review findings and their runs are in the design review.

Open, and known weaknesses:

- The unit bench of design review C-1 to C-3 (`reset_cases_tb`, top level at 1.0 ns and 5 ns) writes the tables straight into the macro models, so the table loader takes no part; it keeps one phase between the two clocks and has no run at 0.833 ns; whether the waiting commit of C-3 was made is read from inside the RTL and only reported; after a core reset that overlaps frame 5 (C-2) it checks `LOST` and the STATUS code but not the value of `BIST_FAIL`; it has no case with both resets together or a ring reset inside a ring frame. The unit benches of the table loader and the memory test controller model the ring side; the ring node itself is tested against core-side levels driven by its own unit bench.
- `.ci/run` passed in a fresh clone with an empty HOME at commit 9d6f910, which differs from 5fe13dc in documents only, in 16.7 minutes, the unit benches 15 of 15 among it.
- The integration notes' figures (port slacks, clock insertion delays, power by mode, the speed grade's section) are of the release 1.2 to 1.4 layouts, and the README's table gives the 1.6 layouts' sign-off figures. The router markers check, the congestion map and the layout pictures were not run on the 1.6 layouts; the picture is compact-02's.
- The speed grade keeps little margin at its west pixel inputs: setup and hold at SS share about 30 ps there, and route-29 and route-30 leave +11.9 ps of setup there and +6.3 ps of hold at SS. Its hold ECO routes every net again, which moved a scan link's hold at FF by 5 to 6 ps against the ECO's own timing (+4.9 ps at sign-off in route-29, against a margin of 10 ps). The flow's clock estimates before routing put the gated branches about 80 ps later at SS than their extraction, and the tree stage's hold repair puts too many buffers on the west inputs, which the hold ECO then takes out.
- The speed grade's clock-pin slew at TT follows its hold ECO's second global route: 41.1 ps before it (route-24), 51.6 ps in route-26, 56.0 ps in route-27, and 52.3 ps in route-28 and route-29, whose layouts are equal, and in route-30, against the limit of 60 ps. We did not look into which clock nets it routes differently.
- The west step of the hold ECO times the nets that it changed without wires until they are routed, and the ECO's own slacks before routing differed from the routed result by up to 6 ps. Route-25's `--only slack` run could not see that 62 west nets were open, so its slacks are not release figures. The ECO's step that gives a short endpoint a buffer of its own calls `insert_buffer` after incremental global routing has started, where route-25's trial met GRT-0703; no endpoint has needed it since release 1.4.
- The speed grade's Liberty models are pessimistic by up to 13.5 ps at SS (record speed-01-05), more than the west inputs keep, so a top that times it by the models reads `pix_in_data` negative at SS. Its west edge must be timed flat (integration notes). The hold ECO's fine-delay step keeps a changed cell's input load within 10% of its own, because a BUFx24 at a west pin took the pin's edge out of the models' range (route-23).
- Mutant 30 (bit 1 of `product_sum_5` in `luma_sum`) is equivalent, but the sign-off command's proof of it ends with a verdict in only some runs, and a run without one counts it as a survivor (record bench-01-03). The mutant `u_mbist.drain` stuck at 1 survives at every level: it moves the end of the memory test by one cycle, which the specification leaves free (design review, I-3).
- At 0.833 ns the ring and core edges drift across each other and meet about every 833 ring cycles. Every run passes, but the bench does not aim a crossing at such an edge. The bench holds at core periods from 0.667 to 1.0 ns only.
- The sign-off command allows twelve bench runs and revision 1 uses all twelve, so revision 2's burst cases run inside the tables run, and `test=burst` runs them alone.
- Every figure that involves the SRAM macros rests on their typical-only views, and the DRC deck runs on a share of the die's windows, as the sign-off command chooses.
- The Liberty models have scalar checks, taken where the allowed edge rates make each worst, so they read up to 15 ps pessimistic at SS and hold only inside the ranges of the integration notes. The reset ports are not compared. No top-level LVS or placement was run with the views.
- Scan capture runs at the shift rate only. No spare flop has been used.
- The congestion map counts capacity by its own rule and reads 10 to 15% more capacity on M2 and M5 than the global router, which we have not explained. The router markers were placed by a rule of tiles inferred from where markers fall, not from the checker's source.
- The metal-only stage of releases 1.2 to 1.5 (`make eco1`) stops on the netlist of release 1.6. It runs at commit be6ce65.
- Synthesis of unchanged RTL can differ by about 2% in cell count from one commit to the next, because Yosys breaks ties by the order in which it first meets each name and ABC maps in that order. The mends of release 1.6 reorder the generated names of the lanes, whose RTL did not change, so revision 1 synthesizes to 436 fewer cells than in release 1.5 (Yosys statistics). Synthesis runs of 1.5's and 1.6's RTL with the other release's name order held fixed (a declaration read ahead of the design, trial runs outside the flow) gave each lane module the other release's count, and the mends themselves 76 to 96 cells. Each commit synthesizes to the same netlist run after run. Cell counts of two releases are compared with this in mind, and no setting that fixes the order was found.
- Revision 1's shift hold ECO also gave a buffer to the first stage of the core reset synchronizer, whose hold in shift was 4.3 ps by the stage's extraction. Its extraction reads the ring inputs about 5 ps better in shift at FF than sign-off, so revision 1's worst hold at sign-off is +0.5 ps, at `ring_in_data[0]`, which the stage left alone.

## Hand-off

`make views` builds revision 1's views into `build/views/`, `make views-eco1` revision 2's into `build/views_eco1/` `make views-compact` the derivative's into `build/views_compact/` and `make views-1g2` the speed grade's into `build/views_1g2/`: the GDS, the netlists, one SPEF for every corner, the SDC of each mode, the LEF abstract, the Liberty models of `func` at SS, TT and FF and the list of spare cells. The LEF, the Liberty models and the spare lists are also committed in `views/`, revision 2's as `views/romblon_eco1*` and the derivative's as `views/romblon_compact*`. The integration notes give the pins, port budgets, clock insertion delays, resets, power, test access and the input's behaviour during table loads, the interface note the ports, registers, ring protocol and the BIST access frames of both revisions, and the release note the changes and measures of each release. The integration notes have a section on the derivative's outline, pins, clock insertion delays, port slacks and power.

## Tools

The project needs the tools of this machine: OpenROAD-flow-scripts with OpenROAD and Yosys (with `read_slang`), Verilator, Icarus Verilog (`iverilog` and `vvp`, for the unit benches), KLayout with its Python module, Python 3 with NumPy, GNU patch, and the `signoff` command, which is the project's sign-off. Only SIGNOFF PASS from `signoff run signoff/romblon.toml`, `signoff run signoff/romblon_eco1.toml`, `signoff run signoff/romblon_compact.toml` and `signoff run signoff/romblon_1g2.toml` counts as signed off.

## Use

| Command | What it does |
| --- | --- |
| `make ci` | The test command, run by `.ci/run`: the unit benches, `signoff run --only lock,design,bench,coverage,mutants` at revision 1's and revision 2's levels and at the speed grade's, the flow of revision 1, of the derivative and of the speed grade through global placement, `signoff run --early` on each placed database, and the floorplan and scan check of each |
| `make final` | Synthesis and every own stage to revision 1's routed database and GDS |
| `make VARIANT=compact final`, `make final-compact` | The same stages with the derivative's settings, from revision 2's synthesis to its routed database and GDS; any target of the flow takes `VARIANT=compact` |
| `make VARIANT=rev2 final`, `make final-rev2` | Revision 2's layout from its own netlist in revision 1's outline and pins, with revision 1's settings |
| `make eco1` | The metal-only change of releases 1.2 to 1.5 on revision 1's database, which runs at commit be6ce65 and stops on the netlist of release 1.6 |
| `make eco1-sources`, `make eco1-synth` | Revision 2's RTL and bench, patched copies under `build/eco1`, and the synthesis of its RTL |
| `make VARIANT=1g2 final`, `make final-1g2` | The speed grade: synthesis of its sources at 833 ps, every stage with `flow/settings/1g2.mk`, the hold ECO on the routed database, the final database and GDS |
| `make 1g2-sources`, `make prove-1g2-stream-out` | The speed grade's sources, revision 2's with `eco/1g2/rtl.patch`, under `build/1g2`, and the proof that its output buffer equals revision 2's at every output |
| `make signoff-romblon-1g2` | The speed grade's views, its `signoff run` and its own checks, among them `make check-pins-1g2`, which holds its abstract to revision 2's outline and pins |
| `make signoff` | Revision 2's synthesis and the speed grade's sources, then revision 1 and the derivative to GDS side by side, revision 2 beside the speed grade, and then the unit benches and, for each of the four levels side by side, its views, its `signoff run`, the read-back of the views, the four-state reset check, the scan shift and scan capture simulations, the target check, the clock report by region and the power of func and shift; for the derivative, revision 2 and the speed grade also the floorplan check, and for revision 2 and the speed grade the pin check |
| `make eco1-compare OTHER=DIR` | Compares two runs of the metal-only change, file by file (at commit be6ce65) |
| `make scan-capture` | The scan capture simulation of the final netlist with unknown macro outputs (`scan-capture-eco1` for revision 2, `scan-capture-compact` for the derivative) |
| `make mode-power` | Power and static drop of `func` and `shift` by one estimate (`mode-power-compact` for the derivative) |
| `make pictures` | The placed layout, the congestion map of the global routes, the routed layout and the drop map of the last sign-off run, into `runs/` (with `VARIANT=compact`, under names that start with `compact_`) |
| `make markers` | The router's own check over the whole die, twice with its tiles moved, and each marker placed against the checker's cuts (`VARIANT=compact` for the derivative) |
| `make clock-report-cts` | The clock report by region on the tree stage's database, with wires estimated from placement |
| `make views`, `make views-eco1`, `make views-compact` | The hand-off views of each level |
| `make check-views`, `make check-views-eco1`, `make check-views-compact` | Reads the views back as a top level does and holds them to the flat block and the level's last sign-off run |
| `make compare-builds OTHER=DIR` | Compares this build folder with another, file by file from placement to the views, GDS and SPEF without their time stamps (`VARIANT=compact` for the derivative) |
| `make update-views`, `make update-views-eco1`, `make update-views-compact` | Copies the built LEF, Liberty models and spare list into `views/` for a commit |
| `make cases` | Writes the vectors into `tests/cases/` from the model |
| `make model-test` | Holds the model to its accuracy figures |
| `make bench-1g2` | The speed grade's bench, coverage and mutants: revision 2's sources and bench with `core_clk` at 0.833 ns |
| `make unit-bench` | The unit benches of `tb/unit` on Icarus Verilog, for revision 1's RTL and the copies of revision 2 and the speed grade: the core reset at the pixel ports, the table result and the BIST refusal across a core reset, the STATUS codes at the end of a memory test, and at the top level a memory test start during a core reset, the results frame across a core reset and a ring reset at a waiting commit |

`build/` holds every result and is never committed; it may be a link to a cache folder. A stage is redone when the content of its sources changes.

## Repository

| Folder | Contents |
| --- | --- |
| `doc/` | The plan (specification), the interface note, the integration notes, the hand-off views note, the release note, the arithmetic chapter, the review table |
| `rtl/` | SystemVerilog, one module per file (revision 1) |
| `eco/` | Revision 2's patches of the RTL and the testbench, which make applies to copies |
| `tb/` | The top-level testbench, the unit benches of the reset and crossing cases (`tb/unit`), the macro models with their fault classes, the four-state reset check, the scan shift and scan capture benches, and the list of open items (`tb/pending`) |
| `model/` | The bit-exact Python model, the vector generator, the accuracy test |
| `tests/` | Vectors written by the model (`cases/`), the faults planted to show that the own checks fail (`faults/`) and the top level of the views' read-back (`views/`) |
| `constraints/` | SDC for the modes `func`, `mbist` and `shift` |
| `flow/` | ORFS synthesis settings, the own Tcl stages, their make rules and the settings of each layout variant (`flow/settings/`) |
| `views/` | The LEF abstract, the Liberty models and the spare cell list of each level |
| `scripts/` | The project's own checks |
| `signoff/` | Sign-off configuration of each level and the locked limits (the speed grade's design file is `design_1g2.json` beside `design.json` and `design_eco1.json`) |
| `runs/` | The table of runs, the run records, the recorded sign-off figures and the pictures (layout and drop map) |
