# Romblon-HTC 1.4

Romblon-HTC is a two-pixel HLG/PQ transcoder with the system-gamma OOTF and its inverse. It takes two pixels per beat on a valid/ready stream, converts each through decode tables, a luminance-driven gain (log2, frame exponent, exp2, peak rescale) and encode tables, and returns them with a fixed latency of 28 core cycles. A register ring loads the tables and the frame parameters and runs the memory test. The block is one flat ASAP7 macro with 16 SRAM macros and about 950 spare cells, built for 1.0 GHz at the SS corner, with MBIST and 8 scan chains. It comes in two outlines: revision 2, 222.48 x 111.24 um, and the derivative `romblon_compact`, 198.72 x 99.36 um (pictured). The speed grade `romblon_1g2` is revision 2 laid out for 1.2 GHz in revision 2's outline and pins.

![Routed layout of the derivative](runs/compact_routed.png)

## Status

Release 1.4 adds the speed grade `romblon_1g2`: revision 2's function, latency and bench, laid out anew in revision 2's outline and pins with `core_clk` at 1.2 GHz (833 ps) at SS, so that one copy carries an 8K60 channel. Its RTL is revision 2's with one patch (`eco/1g2/rtl.patch`), which writes every arriving beat into the output buffer's free entry so that `pix_out_ready` moves only the port register, the pointers and the count, proved equal to revision 2's output buffer at every output (`make prove-1g2-stream-out`). The plan's section on the speed grade gives the layout and the run record speed-01-05 the five runs.

Release 1.4 is **not signed off**. Run speed-05, `make final-1g2` in a fresh clone at 6 threads with the flow of commit 5a0a959 and `signoff run signoff/romblon_1g2.toml --record` on its databases at commit 3dfda71, passed every check of `romblon_1g2` but one item group: hold at SS at one west pixel input, `pix_in_data[50]` into `u_stream_in/port_data[50]`, misses by 1.23 ps in `func` and `mbist` and by 0.88 ps in `shift`. Every other endpoint meets setup and hold in every mode at every corner. The miss stands in `tb/pending`, and a second sign-off run on the same databases with that row ended in SIGNOFF OPEN with 30 checks passed and `slack` open on that row alone (speed-05b). At SS a west input has about 25 ps that setup and hold share, and the hold ECO on the routed database gave this one no buffer of its own because its setup slack of 26 ps was under the stage's bound of 30 ps. The three attempts of the plan's timing rule were LVT clock gates (no effect on the west inputs), a clock branch of RVT buffers for the west port registers (75 hold misses of up to 41.6 ps down to 25 of up to 6.8 ps) and the hold ECO on extracted wires (down to this one). Every own script passed on speed-05: the abstract against revision 2's pins, the read-back of the views, the four-state reset check, scan shift and capture, the floorplan and target checks.

Revision 1 rebuilt with the changed shared stages at commit 01aa806 equals release 1.3's clean build route-22 in 28 of 28 files (`make compare-builds`, run verify-24). The later commits change only the speed grade's hold ECO and constraints. The derivative and revision 2's metal-only stage were not rebuilt in this release, and `make signoff` of all four levels was not run. Release 1.3 stays signed off at commit a3b3c34.

Release 1.3 adds the derivative `romblon_compact`: revision 2's function, laid out anew from its RTL in a die of 19,745 um2, a fifth less than revision 2's 24,749 um2, with width twice the height, at every other target of the release. It is signed off at its own level, `romblon_compact` (`signoff/romblon_compact.toml`), on its own locked limits, and judged by revision 2's bench as released, which was locked for that release. Revisions 1 and 2 stay as released. Their flow stages are shared with the derivative, each layout variant has a settings file of its own, and revision 1 rebuilt with the shared stages equals release 1.2's build file by file, as does revision 2 from `make eco1` (run route-21).

Release 1.3 is **signed off** at commit a3b3c34. route-22 in [runs/](runs/runs.rst) is `make signoff FLOW_THREADS=6` at that commit in a fresh clone with an empty build folder (110.5 minutes). It built revision 1 and the derivative side by side, the ECO stage and revision 2, and all three levels ended in SIGNOFF PASS: `romblon` with 31 checks passed (frozen, antenna and levels not applicable), `romblon_eco1` with 32 (antenna and levels not applicable) and `romblon_compact` with 31 (frozen, antenna and levels not applicable). Every script of our own passed at every level. Revision 1's databases, GDS and views equal release 1.2's clean build (route-20) in 28 of 28 files, revision 2's ECO results equal route-20's in 36 of 36, and the derivative's equal its pilot compact-02's in 27 of 28, the 28th being the synthesized netlist, whose source-path attributes differ. `signoff run --release` on route-22's databases ended in SIGNOFF PASS at all three levels with nothing open (route-22r). The commits up to 0cbbede after it hold documents and run records only.

The commits between releases 1.3 and 1.4 made the bench derive every length that the ring sets from the two clock periods (record bench-01-03). At 1.0 ns every run of revisions 1 and 2 gives the released bench's log line for line, so the figures of release 1.3 stand. The lock holds this bench, and the speed grade's locked burst goal is 1,875 pixels per 1,000 cycles.

Release 1.2, commit 82f3986, release 1.1, commit 4560e99, and release 1.0, commit ee61a7e, stay buildable as they are. 1.2 and 1.1 rebuild exactly (run records eco1-18-19 and route-16-17). 1.0 does not: a clean build of it differed in twelve entries of a timing model (route-15).

The figures of revision 2 come from route-18, the pilot of release 1.2, which route-20 reproduced file by file. Those of the derivative come from compact-02, the pilot of release 1.3, at the code of commit 2c2ff27 (later commits hold views, checks and documents), unless another run is named. Those of the speed grade come from speed-05, its sign-off run at commit 3dfda71 on databases built with the flow of commit 5a0a959. The release note compares the two in more detail.

| Target | Specification | Revision 2 | Derivative | Speed grade | Run |
| --- | --- | --- | --- | --- | --- |
| Throughput | 2 pixels per cycle | 2,000 pixels per kcycle | 2,000 pixels per kcycle | 2,000 pixels per kcycle at 0.833 ns | route-18, compact-02, bench `test=workload` |
| Latency | at most 34 core cycles | 28 | 28 | 28 | same |
| Table load during video | no word lost at the fastest burst, at least 1,850 pixels per kcycle | 0 of 640 words lost, 1,850 pixels per kcycle | 0 of 640, 1,850 | 0 of 640, 1,875 (locked goal 1,875 at 1.2 GHz) | same, bench `test=tables` |
| Clock | 1.0 GHz at SS, 0.63 V, 100 C | setup +28.5 ps at SS, hold +6.7 ps at FF, all three modes | setup +18.3 ps at SS, hold +4.6 ps at FF, all three modes | 1.2 GHz: setup +6.2 ps at SS; hold -1.2 ps at SS at one west input (`tb/pending`), met elsewhere; all three modes | route-18, compact-02 |
| Outline | width twice the height; derivative at most 19,800 um2 | 222.48 x 111.24 um, 24,749 um2 | 198.72 x 99.36 um (352 core rows), 19,745 um2 | 222.48 x 111.24 um (396 core rows), 24,749 um2, revision 2's pins | route-18, compact-02 |
| Utilization | 54% at the floorplan (revision 1); derivative by its outline | 54.1% at the floorplan, 57.0% routed | 68.3% at the floorplan, 71.8% routed; rows 65.2% full at the floorplan | 54.2% at the floorplan, 56.8% routed | route-18, compact-02 |
| Cells | 57,476 at `MANTISSA_WIDTH` 14, by unit in the plan (ceiling 96,000) | 57,487 synthesized, 63,314 routed | 57,487 synthesized, 63,129 routed | 57,599 synthesized, 64,465 routed | route-18, compact-02 |
| Static IR drop | within 2% per rail | 1.16% on VDD | 1.20% on VDD | 1.39% on VDD, 1.35% on VSS | route-18, compact-02 (estimates: the macros have typical views only) |
| SLVT share | at most 25% of cells | 0% | 0% | 0.57% (370 cells, setup repair only) | route-18, compact-02 |
| Routing | signals M2 to M7, supplies M8 and M9 | no router violation | no router violation, no overflow at global routing | no router violation, no overflow at global routing | route-18, compact-02 |
| MBIST | March C- on 16 macros within 4,000 cycles | 2,620 cycles | 2,620 cycles | 2,666 cycles | bench `test=mbist` |
| Scan | 8 chains within 5% | 830 and 831 flops, shift and capture pass | 830 and 831 flops, shift and capture pass, 660 of 660 macro inputs observed | 830 and 831 flops, shift and capture pass, 660 of 660 macro inputs observed | route-18, compact-02 |
| Clock tree | clock-pin slew at most 60 ps at TT | 44.9 ps | 44.9 ps | 41.2 ps | route-18, compact-02 |
| DRC, LVS | no error beyond a stock block's | clean on 56 of 276 windows, LVS passes | clean on 40 of 200 windows, LVS passes | clean on 56 of 276 windows, LVS passes | route-18, compact-02 |
| Timing models | (integration) | no port better than flat by over 0.5 ps | no port better than flat by over 0.5 ps | no port better than flat by over 0.5 ps; the west inputs read negative by the models at SS (integration notes) | route-18, compact-02, `make check-views-compact` |
| Repeatability | (hand-off) | two clean builds equal file by file | the clean build equals the pilot in every database, GDS and view | one clean build, not repeated | route-20, route-22 |

Router markers of releases 1.1 and 1.2: the router's own check over the whole die of revisions 1 and 2 found 81 markers, and 47 with its tiles moved by 1 um. Every one lies on a line where the checker cuts wires at its tiles, 2 um outside a tile's edge, and moves with the tiles, and the five markers that the ECO stage found in its box in release 1.2 lie on such lines too. They are artefacts of the check, not faults of the layout, so no marker of either revision is listed here (record markers-01). The derivative's check found 106 and 22 markers, all on cuts.

Closed: the specification of every level, with the derivative's outline, density budget, keep-outs and settings in the plan and its review findings X-1 to X-4, the bit-exact model, the RTL (frozen at 245470a, with the changes listed in the plan's RTL freeze section) and revision 2's patch, the testbench with its lengths derived from the two clock periods (12 runs, 99.4% of lines and 98.5% of branches covered at each of the four levels, at 1.0 ns and at the speed grade's 0.833 ns, and 19 of 20 control mutants and 29 or 30 of 30 others caught, record bench-01-03) with review finding S-1, the constraints of the three modes (the speed grade's at 833 ps, review finding S-5), placement with the spare cells, scan, the clock tree, the grid, routing and GDS of revision 1, of the derivative and of the speed grade, the speed grade's output buffer patch with its proof (S-2), its drop estimate (S-3) and its integration rule for the upstream and the mixer (S-4), the metal-only change of revision 2 with its frozen check, the comparison of the routed netlist with the RTL, the hand-off views of all four levels with their read-back, a build that repeats exactly, and our own checks (four-state reset check, scan shift and scan capture simulations, floorplan, target, view and pin checks, the congestion map, the router markers check, the comparisons of two builds and of two GDS files by layer), each shown to fail on a planted fault or a differing input. The review findings and their runs are in the design review.

Open, and known weaknesses:

- Release 1.4 is not signed off: `pix_in_data[50]` misses hold at SS by 1.23 ps (above, `tb/pending`). The next step is the hold ECO's bound for a buffer of its own, or a buffer finer than BUFx12f, and a clean run of the four levels.
- The west pixel inputs keep little margin at 1.2 GHz: setup and hold at SS share about 25 ps there, and after the ECO their worst setup at SS was +6 ps by our own read of the flow's extraction. The hold ECO routes every net again from its guides, which moved one setup slack by 11 ps, so its figures and sign-off's differ by a few ps.
- The flow's clock estimates before routing put the gated branches about 80 ps later at SS than their extraction, so the west port branch was sized on estimates and closed by the ECO on extracted wires.
- The speed grade's Liberty models are pessimistic by up to 13.5 ps at SS, more than the west inputs keep, so a top that times it by the models reads `pix_in_data` at -6.7 ps of setup and -11.2 ps of hold at SS. Its west edge must be timed flat (integration notes).
- `make signoff` of all four levels was not run in this release. The shared stages changed for the speed grade with defaults that keep the released behaviour, and revision 1 rebuilt from them equals route-22 file by file. The derivative's and revision 2's builds were not run again.
- Mutant 30 (bit 1 of `product_sum_5` in `luma_sum`) is equivalent, but the sign-off command's proof of it ended with a verdict in only 9 of 21 runs (record bench-01-03), and a run without one counts it as a survivor (29 of 30, bar 26). Run bench-03 read 30 of 30 at `romblon`, `romblon_compact` and `romblon_1g2` and 29 of 30 at `romblon_eco1`.
- At 0.833 ns the ring and core edges drift across each other and meet about every 833 ring cycles. Every run passes, but the bench does not aim a crossing at such an edge.
- The bench holds at core periods from 0.667 to 1.0 ns. At 1.25 and 1.5 ns revision 2's tables and burst runs fail with "the stall leaves the fate of decode word 30 open", because the 5-slot stall then ends within the restart slack of a word's arrival. No level runs a core clock below 1.0 GHz.
- The derivative keeps less margin than revision 2: setup +18.3 ps at SS against +28.5 ps, and hold +4.6 ps at FF against +6.7 ps. No ECO was needed, because sign-off found no violation.
- The derivative's drop rises with the same power over less area: 1.20% on the workload (limit 2%), and by the flow's estimate at the timer's default activity 5.03% against revision 2's 3.59%. Our estimate on its first placed database read 2.37%, highest east of the encode columns, where each channel reaches one M5 strap pair. No strap was added, because the sign-off figure holds.
- The mutant `u_mbist.drain` stuck at 1 survives at every level. It moves the end of the memory test by one cycle, which the specification leaves free, and a run with a fault that only the last read sees still reports it (design review, I-3). No mutant of revision 2's ready term was drawn. A planted fault that removes it fails the bench (`ready_ignores_token`) at revision 2's level and at the derivative's.
- The sign-off command allows twelve bench runs and revision 1 uses all twelve, so revision 2's burst cases run inside the tables run, and `test=burst` runs them alone. The bench checks decode words entry by entry, and its model of the queue slots under a stall covers decode words.
- The global router of revision 2's ECO stage sees the held nets as special wiring and counts none of their capacity, so its guides ignore congestion. The detailed router routed the 17 nets without a violation.
- Every figure that involves the SRAM macros rests on their typical-only views, and the DRC deck ran on 56 of 276 windows (revision 2) and 40 of 200 (derivative), as the sign-off command chooses.
- The Liberty models have scalar checks, taken where the allowed edge rates make each worst, so they read up to 15 ps pessimistic at SS and hold only inside the ranges of the integration notes. The derivative's models hold there only because every input port's first cell is kept within 6 um of its pin. The reset ports are not compared. No top-level LVS or placement was run with the views.
- Scan capture runs at the shift rate only. No spare flop has been used.
- The congestion map counts capacity by its own rule. It agrees with the global router's totals within 2% on M3, M4, M6 and M7 and reads 10 to 15% more capacity on M2 and M5, which we have not explained.
- The router markers were placed by a rule of tiles that was inferred from where markers fall on three grids and two boxes. The checker's source was not read.
- Repeatability was shown at six threads on one machine only. compact-02 reran only from global routing, and its earlier stages were marked current by `make -t` after a setting that they do not read had changed.

## Hand-off

`make views` builds revision 1's views into `build/views/`, `make views-eco1` revision 2's into `build/views_eco1/` `make views-compact` the derivative's into `build/views_compact/` and `make views-1g2` the speed grade's into `build/views_1g2/`: the GDS, the netlists, one SPEF for every corner, the SDC of each mode, the LEF abstract, the Liberty models of `func` at SS, TT and FF and the list of spare cells. The LEF, the Liberty models and the spare lists are also committed in `views/`, revision 2's as `views/romblon_eco1*` and the derivative's as `views/romblon_compact*`. The integration notes give the pins, port budgets, clock insertion delays, resets, power, test access and the input's behaviour during table loads, the interface note the ports, registers, ring protocol and the BIST access frames of both revisions, and the release note the changes and measures of each release. The integration notes have a section on the derivative's outline, pins, clock insertion delays, port slacks and power.

## Tools

The project needs the tools of this machine: OpenROAD-flow-scripts with OpenROAD and Yosys (with `read_slang`), Verilator, Icarus Verilog, KLayout with its Python module, Python 3 with NumPy, GNU patch, and the `signoff` command, which is the project's sign-off. Only SIGNOFF PASS from `signoff run signoff/romblon.toml`, `signoff run signoff/romblon_eco1.toml` and `signoff run signoff/romblon_compact.toml` counts as signed off.

## Use

| Command | What it does |
| --- | --- |
| `make ci` | The test command, run by `.ci/run`: `signoff run --only lock,design,bench,coverage,mutants` at revision 1's and revision 2's levels and at the speed grade's, the flow of revision 1, of the derivative and of the speed grade through global placement, `signoff run --early` on each placed database, and the floorplan and scan check of each |
| `make final` | Synthesis and every own stage to revision 1's routed database and GDS |
| `make VARIANT=compact final`, `make final-compact` | The same stages with the derivative's settings, from revision 2's synthesis to its routed database and GDS; any target of the flow takes `VARIANT=compact` |
| `make eco1` | The metal-only change on revision 1's database: revision 2's database, DEF, netlist, SPEF and GDS, with its report in `build/flow/reports/asap7/romblon/eco1/eco1_report.txt` |
| `make eco1-sources`, `make eco1-synth` | Revision 2's RTL and bench, patched copies under `build/eco1`, and the synthesis of its RTL |
| `make VARIANT=1g2 final`, `make final-1g2` | The speed grade: synthesis of its sources at 833 ps, every stage with `flow/settings/1g2.mk`, the hold ECO on the routed database, the final database and GDS |
| `make 1g2-sources`, `make prove-1g2-stream-out` | The speed grade's sources, revision 2's with `eco/1g2/rtl.patch`, under `build/1g2`, and the proof that its output buffer equals revision 2's at every output |
| `make signoff-romblon-1g2` | The speed grade's views, its `signoff run` and its own checks, among them `make check-pins-1g2`, which holds its abstract to revision 2's outline and pins |
| `make signoff` | Revision 2's synthesis and the speed grade's sources, then revision 1 and the derivative to GDS side by side, the metal-only change beside the speed grade's flow, the views of every level, and each level's `signoff run`, the read-back of the views, the four-state reset check, the scan shift and scan capture simulations and the target check, the three levels side by side; for revision 1 and the derivative also the clock report by region and the power of func and shift, and for the derivative the floorplan check |
| `make eco1-compare OTHER=DIR` | Compares this ECO run with another, file by file, GDS and SPEF without their time stamps |
| `make scan-capture` | The scan capture simulation of the final netlist with unknown macro outputs (`scan-capture-eco1` for revision 2, `scan-capture-compact` for the derivative) |
| `make mode-power` | Power and static drop of `func` and `shift` by one estimate (`mode-power-compact` for the derivative) |
| `make pictures` | The placed layout, the congestion map of the global routes, the routed layout and the drop map of the last sign-off run, into `runs/` (with `VARIANT=compact`, under names that start with `compact_`) |
| `make markers`, `make markers-eco1` | The router's own check over the whole die, twice with its tiles moved, and each marker placed against the checker's cuts (`VARIANT=compact` for the derivative) |
| `make clock-report-cts` | The clock report by region on the tree stage's database, with wires estimated from placement |
| `make views`, `make views-eco1`, `make views-compact` | The hand-off views of each level |
| `make check-views`, `make check-views-eco1`, `make check-views-compact` | Reads the views back as a top level does and holds them to the flat block and the level's last sign-off run |
| `make compare-builds OTHER=DIR` | Compares this build folder with another, file by file from placement to the views, GDS and SPEF without their time stamps (`VARIANT=compact` for the derivative) |
| `make update-views`, `make update-views-eco1`, `make update-views-compact` | Copies the built LEF, Liberty models and spare list into `views/` for a commit |
| `make cases` | Writes the vectors into `tests/cases/` from the model |
| `make model-test` | Holds the model to its accuracy figures |
| `make bench-1g2` | The speed grade's bench, coverage and mutants: revision 2's sources and bench with `core_clk` at 0.833 ns |

`build/` holds every result and is never committed; it may be a link to a cache folder. A stage is redone when the content of its sources changes.

## Repository

| Folder | Contents |
| --- | --- |
| `doc/` | The plan (specification), the interface note, the integration notes, the hand-off views note, the release note, the arithmetic chapter, the review table |
| `rtl/` | SystemVerilog, one module per file (revision 1) |
| `eco/` | Revision 2's patches of the RTL and the testbench, which make applies to copies |
| `tb/` | The top-level testbench, the macro models with their fault classes, the four-state reset check, the scan shift and scan capture benches, and the list of open items (`tb/pending`) |
| `model/` | The bit-exact Python model, the vector generator, the accuracy test |
| `tests/` | Vectors written by the model (`cases/`), the faults planted to show that the own checks fail (`faults/`) and the top level of the views' read-back (`views/`) |
| `constraints/` | SDC for the modes `func`, `mbist` and `shift` |
| `flow/` | ORFS synthesis settings, the own Tcl stages, their make rules and the settings of each layout variant (`flow/settings/`) |
| `views/` | The LEF abstract, the Liberty models and the spare cell list of each level |
| `scripts/` | The project's own checks |
| `signoff/` | Sign-off configuration of each level and the locked limits (the speed grade's design file is `design_1g2.json` beside `design.json` and `design_eco1.json`) |
| `runs/` | The table of runs, the run records, the recorded sign-off figures and the pictures (layout and drop map) |
