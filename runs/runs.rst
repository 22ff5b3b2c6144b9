Runs
====

Every run of the flow on the full-size design, in order, and the bench runs that changed the bench. ``runs/signoff.csv`` holds the main figures that ``signoff run --record`` wrote for level ``romblon`` in run route-16, the pilot of release 1.1, for level ``romblon_eco1`` in run route-18, the pilot of release 1.2, and for level ``romblon_compact`` in run compact-02, the pilot of release 1.3. Timing is at the SS corner in ``func`` unless noted, with 5% OCV, 10% on the SRAMs' typical-only view and the specification's uncertainty. Before the clock tree the clocks are ideal. Area is standard-cell area without macros.

===========  ================================  =========  ========  ============  ==========  ========  =========  ==========  ========================================
Run          Stage reached                     WNS (ps)   TNS (ps)  Hold (ps)     Overflow    DRC       Cells      Area (um2)  Note
===========  ================================  =========  ========  ============  ==========  ========  =========  ==========  ========================================
synth-01     synthesis, width 16               n/a        n/a       n/a           n/a         n/a       66,925     8,847       45% SLVT; record synth-01-width
synth-02     synthesis, width 16, LVT RVT      n/a        n/a       n/a           n/a         n/a       66,942     8,859       SLVT out of the mapping
synth-03     synthesis, width 14, LVT RVT      n/a        n/a       n/a           n/a         n/a       62,666     8,247       width set to 14
place-01     placement and repair              +109.0     0         +16.8 / +0.4  n/a         n/a       62,682     8,248       hold at SS / FF, ideal clocks
place-02     global placement                  n/a        n/a       n/a           n/a         n/a       n/a        n/a         GPL-0305: diverged with a region for the ring node; record place-02-region
place-03     placement and repair              +51.7      0         +16.6 / +0.3  n/a         n/a       57,615     7,419       constants across module edges; record place-03-placed
route-01     routed, GDS, full sign-off        +34.5      0         +6.6 (FF)     0           294       62,773     8,346       SIGNOFF FAIL: drc, sdc, rtl, record; record route-01-signoff
route-02     routed, GDS, full sign-off        +35.5      0         +7.1 (FF)     0           553       62,773     8,346       M8 straps 0.544 um; drc M7.W.3, rtl open; record route-02-grid
keep         placement, rtl check only         n/a        n/a       n/a           0           n/a       62,698     n/a         without SYNTH_OPT_HIER; rtl still fails on register names
route-03     routed, GDS, full sign-off        +34.6      0         +6.2 (FF)     0           0         62,774     8,346       cut pitch 88 nm; open: rtl, record; record route-03-signoff
route-04     full sign-off with --record       +34.6      0         +6.2 (FF)     0           0         62,774     8,346       route-03's database; 28 pass, rtl open; writes runs/signoff.csv
fix-rtl      synthesis, rtl check only         n/a        n/a       n/a           n/a         n/a       57,210     7,417       packed arrays and keep; rtl passes: 6,504 registers proved
ringtrial    placement, ring node fence        +51.7      0         +0.3 (FF)     n/a         n/a       n/a        n/a         flat global placement, ring moved into a north fence, legalized; check_floorplan passes
route-05     make signoff, clean checkout      +27.6      0         +3.5 (FF)     0           0         62,398     8,345       commit 859c69b; SIGNOFF FAIL: crossings, faults, record; rtl passes; record route-05-clean
route-06     make signoff, clean checkout      n/a        n/a       n/a           n/a         n/a       n/a        n/a         commit c01f521 with the ring fence; stopped in detailed routing for the table loader fix
fix-rtl-2    synthesis, rtl and crossings      n/a        n/a       n/a           n/a         n/a       57,476     n/a         table loader keeps the curve per slot; rtl and crossings pass
route-07     make signoff, clean checkout      +30.1      0         +2.7 (FF)     0           0         61,868     8,291       commit 43f2eab, ring fence; SIGNOFF FAIL: clocks (1 pin slew), record; record route-07-ring
route-08     detailed route, from the tree       n/a        n/a       n/a           0           244       n/a        n/a         commit 7c8ec04, fence and stray buffers; stopped after 22 DRT iterations; record route-08-09-stray
route-09     make signoff, fresh clone          +31.7      0         +0.9 (FF)     0           0         n/a        8,346         no fence, stray buffers; SIGNOFF FAIL: netlist readers refuse buffer and net of one name; record route-08-09-stray
route-10     make signoff, from the tree        +34.5      0         +0.5 (FF)     0           0         n/a        8,349       local revert of the stray-sink stage; SIGNOFF FAIL: clocks (slew 65.9 ps, same register), record
route-11     make signoff, from the tree        +32.6      0         +7.0 (FF)     0           0         62,660     8,349       commit 454b7aa; 29 pass, record open; then --record: SIGNOFF PASS; record route-10-11-final
sdc-01       timing and crossings, route-11     +32.6      0         +7.0 (FF)     n/a         n/a       62,660     8,349       mbist with the BIST select free; crossings pass with BIST busy listed; record sdc-01-mbist
cts-tail     routed, GDS, clocks and timing    +30.3      0         +7.0 (FF)     0           n/a       n/a        n/a         commit d1d053c from the tree; macro clock buffers level with the leaves; lane skew at SS from 58 to 74 ps down to 19 to 35 ps; record cts-tail
views-01     hand-off views and read-back       n/a        n/a       n/a           n/a         n/a       n/a        n/a         route-11 database; model within 0.01 ps of the flat block; record views-01-readback
ir-hotspot   routed from the grid, GDS          +34.2      0         +4.9 (FF)     0           0         62,660     8,349       extra M5 and M8 pairs over the 64-word macros; IR 1.16% / 1.12%; 11 checks pass; record ir-hotspot
route-12     make signoff, clean checkout      +30.4      0         +6.8 (FF)     0           0         62,369     8,330       commit b3c5b7d, grid and tree fixes; FAIL faults, record, reset check (SRAM model under Icarus); record route-12-pilot
route-12r    views and --record, route-12      +30.4      0         +6.8 (FF)     0           0         62,369     8,330       commit ce8b6ba; SIGNOFF PASS, 30 checks, writes runs/signoff.csv; record route-12-pilot
route-13     make signoff, clean checkout      +30.5      0         +6.8 (FF)     0           0         62,369     8,330       commit 1cf3e8e, 76 min; FAIL rebuilt (views of route-12 differ by 1.6 ps) and faults (view check); record route-13-14
route-13b    make signoff, route-13's build    +30.5      0         +6.8 (FF)     0           0         62,369     8,330       commit 27dfcb4, views of route-13; SIGNOFF PASS, 31 checks, own scripts pass; record route-13-14
route-13r    --release, route-13's database    +30.5      0         +6.8 (FF)     0           0         62,369     8,330       commit 27dfcb4; SIGNOFF PASS, 31 checks, nothing open; record route-13-14
tree-1t      tree stage twice, one thread      n/a        n/a       n/a           n/a         n/a       n/a        n/a         route-14's stitched database; the two databases are identical (17,632 mirrored); record route-13-14
route-14     make signoff, clean checkout      +30.5      0         +6.8 (FF)     0           0         62,369     8,330       commit ee61a7e; SIGNOFF PASS, 31 checks, own scripts pass; same netlist and DEF as route-13; record route-13-14
route-14r    --release, route-14's database    +30.5      0         +6.8 (FF)     0           0         62,369     8,330       commit ee61a7e; SIGNOFF PASS, 31 checks, nothing open; record route-13-14
route-15     make signoff, fresh checkout      +31.4      0         +6.75 (FF)    n/a         n/a       n/a        n/a         commit 76f6265, 125 min; SIGNOFF FAIL: rebuilt (12 SS model entries off, up to 2.1 ps); 17,633 mirrored in the tree stage
views-02     hand-off views and read-back       n/a        n/a       n/a           n/a         n/a       n/a        n/a         route-14 database; models from two sessions a corner, at SS, TT and FF never better than flat by over 0.01 ps; record views-02-models
tree-rep-0   tree stage ten times, 6 threads   +15.6      0         +11.3         n/a         n/a       62,056     n/a         route-14's stitched database; ten different databases, up to 12 cells in another orientation; record tree-repeat
tree-rep-1   tree stage ten times, 6 threads   +15.6      0         +11.5         n/a         n/a       62,056     n/a         mirroring by instance name; ten identical databases, shift hold (3) and global route (2) repeat too; record tree-repeat
spares-01    routed, GDS, views, spares in     +31.8      0         +7.3 (FF)     0           0         63,310     n/a         commit 9aa3f20; flow's own final timing; sign-off stopped: Yosys refuses a tie cell and net of one name; record spares-01
spares-02    make final from the spare stage   +28.7      0         +7.5 (FF)     0           0         63,310     8,426       commit b66f159; SIGNOFF FAIL: rebuilt (Liberty views of route-14), faults (SLVT fault on dont_touch spares); record spares-01
route-16     views and --record, pilot         +28.5      0         +6.8 (FF)     0           0         63,314     8,426       code of 4560e99 from route-14's synthesis; SIGNOFF PASS, 30 checks, writes runs/signoff.csv; record route-16-17
route-16r    --release, route-16's database    +28.5      0         +6.8 (FF)     0           0         63,314     8,426       commit 4560e99; SIGNOFF PASS, 31 checks, nothing open; record route-16-17
route-17a    make signoff, fresh clone         +28.5      0         +6.8 (FF)     0           0         63,314     8,426       commit 4560e99, 95 min, side by side with route-17b; SIGNOFF PASS, 31 checks, own scripts pass; record route-16-17
route-17b    make signoff, fresh clone         +28.5      0         +6.8 (FF)     0           0         63,314     8,426       commit 4560e99, 96 min; SIGNOFF PASS, 31 checks; 28 of 28 files equal to route-17a's and route-16's; record route-16-17
route-17r    --release, route-17a's database   +28.5      0         +6.8 (FF)     0           0         63,314     8,426       commit 4560e99; SIGNOFF PASS, 31 checks, nothing open; record route-16-17
eco1-01      ECO stage, level sign-off         +28.5      0         +6.7 (FF)     0           0         63,314     8,426       revision 2 routed in the special-wiring session; 26 pass, routing fails: 3 corner spacings; record eco1-18-19
route-18     ECO stage, views, --record         +28.5      0         +6.7 (FF)     0           0         63,314     8,426       commit 225193d on route-16's database; romblon_eco1 SIGNOFF PASS, 31 checks, writes its rows of runs/signoff.csv; record eco1-18-19
route-18r    --release, pilot databases        +28.5      0         +6.7 (FF)     0           0         63,314     8,426       commit 3e1f1bc; romblon_eco1 SIGNOFF PASS, 32 checks, and romblon SIGNOFF PASS, 31 checks, nothing open; record eco1-18-19
route-19     make signoff, fresh clone         +28.5      0         +6.7 (FF)     0           0         63,314     8,426       commit 3e1f1bc; both revisions built in 70 min, then stopped on a race of the two levels' stamp rules; revision 1 equals route-16 in 28 of 28 files, revision 2 equals route-18; record eco1-18-19
route-19b    make signoff continued            +28.5      0         +6.7 (FF)     0           0         63,314     8,426       commit 82f3986 in route-19's folder, 47 min; SIGNOFF PASS at both levels (30 and 31 checks, lock not applicable there), own scripts pass; record eco1-18-19
route-20     make signoff, fresh clone         +28.5      0         +6.7 (FF)     0           0         63,314     8,426       commit 82f3986, 111 min; SIGNOFF PASS at both levels (31 and 32 checks), own scripts pass; both revisions equal route-16 and route-18 file by file; record eco1-18-19
markers-01   router check, whole die           n/a        n/a       n/a           n/a         n/a       63,314     n/a         route-20's databases of revisions 1 and 2; 81 and 47 markers, all on the checker's cuts, none a layout fault; record markers-01
route-21     rev. 1 from floorplan, eco1       +28.5      0         +6.7 (FF)     0           0         63,314     8,426       commit 6cb7d79, shared stages with settings by variant; 28 of 28 files equal to route-20 (figures of route-20), make eco1 36 of 36; record compact-01-02
compact-01   derivative, trial to GDS          +17.3      0         +3.4 (FF)     0           0         63,132     8,413       352 rows, density 0.76; no overflow at global routing (flow +0.6 ps); sign-off 29 pass, faults fail on the view check of ring_in_data[7]; record compact-01-02
compact-02   derivative from global route      +18.3      0         +4.6 (FF)     0           0         63,129     8,413       port cells within 6 um of their pins; romblon_compact SIGNOFF PASS, 30 checks, writes its rows of runs/signoff.csv; own scripts pass; record compact-01-02
route-22     make signoff, fresh clone         +18.3      0         +4.6 (FF)     0           0         63,129     8,413       commit a3b3c34, 110.5 min, three levels; SIGNOFF PASS at each (31, 32 and 31 checks), own scripts pass; revision 1 equals route-20, revision 2 route-20's ECO, the derivative compact-02; record compact-01-02
route-22r    --release, route-22               +18.3      0         +4.6 (FF)     0           0         63,129     8,413       commit a3b3c34; SIGNOFF PASS at romblon, romblon_eco1 and romblon_compact, nothing open; figures of the derivative
bench-01     bench only, 0.833 ns              n/a        n/a       n/a           n/a         n/a       n/a        n/a         commit 343de49, released bench on revision 2's RTL at romblon_1g2; 14 of 16: commits and tables fail, both the bench's; record bench-01-03
bench-02     bench only, 1.0 and 0.833 ns      n/a        n/a       n/a           n/a         n/a       n/a        n/a         commits 042614c to f817536; at 1.0 ns every run's log equals the released bench's; at 0.833 ns 16 of 16, burst 1,875 pixels per kcycle, memory test 2,666 cycles; both revisions pass from 0.667 to 1.0 ns; record bench-01-03
bench-03     bench, coverage, mutants          n/a        n/a       n/a           n/a         n/a       n/a        n/a         commit f817536 at four levels, one at a time; 99.36% lines, 98.51% branches at each; 30 of 30 but at romblon_eco1 (29, the proof of the equivalent mutant 30 gave no verdict); 19 of 20; record bench-01-03
speed-01     trial to global route, 1.2 GHz    -421.8     n/a       -32.7 (FF)    0           n/a       n/a        7,425       revision 2's sources at 833 ps, released stages; classes: scan links into ring, lane 1 luma sum, pix_out_ready, west input hold; record speed-01-05
speed-02     routed, sign-off timing           met        0         -41.6 (SS)    0           0         n/a        n/a         output buffer patch, scan-link bound, SLVT in setup repair (0.66%), LVT gates; 75 hold misses at the west inputs only; record speed-01-05
speed-03     routed, sign-off timing           met        0         -6.8 (SS)     0           0         n/a        n/a         west port registers on an RVT branch of two stages; 5 hold misses at SS, 20 at FF; record speed-01-05
speed-04     hold ECO trials, timing           -2.0       -2.0      -7.8 (SS)     n/a         0         n/a        n/a         ECO on extracted wires; fixes for the reference, the routing and the names; record speed-01-05
verify-24    rev. 1 clean clone, compare       +28.5      0         +6.7 (FF)     0           0         63,314     8,426       commit 01aa806, revision 1 with the shared stages of the speed grade; 28 of 28 files equal to route-22 (figures of route-22)
speed-05     make final-1g2, fresh clone       +6.2       0         -1.2 (SS)     0           0         64,465     8,529       flow of 5a0a959, sign-off at 3dfda71 with --record; SIGNOFF FAIL on one hold item group (pending); 29 checks pass; record speed-01-05
speed-05b    sign-off with the pending row     +6.2       0         -1.2 (SS)     0           0         64,465     8,529       speed-05's databases at 3dfda71; SIGNOFF OPEN, 30 checks pass, slack open on the pending row alone; record speed-01-05
reset-01     tests on the released RTL         n/a        n/a       n/a           n/a         n/a       n/a        n/a         commit 7589f43; make unit-bench 12 of 12 fail, bench resets and handshakes fail at edge r+3; record reset-01-03
reset-03     tests on the mended RTL           n/a        n/a       n/a           n/a         n/a       n/a        n/a         commit d320827; 12 of 12 unit runs pass, bench 16 of 16 at three levels, figures unchanged; record reset-01-03
route-23     make signoff, fresh clone, 1.4    +8.2       0         +0.9 (SS)     0           0         64,463     8,529       release 1.4 at 65216dc; SIGNOFF PASS at romblon, romblon_eco1, romblon_compact and romblon_1g2 (30, 31, 30, 30 checks); figures of the speed grade; record route-23-24
route-24     four levels, fresh clone, 1.6     -28.7      -1,173     -0.7 (FF)     0           0         n/a        n/a         release 1.6; SIGNOFF PASS at romblon, romblon_eco1 and romblon_compact (29 each, --record); romblon_1g2 fails slack at the west inputs (tb/pending); figures of the speed grade; record route-23-24
route-25     ECO on route-24, speed grade      +5.7       0         +7.2 (FF)     0           0         n/a        n/a         new hold ECO on route-24's routed speed grade, --only slack; 62 west nets were left open, so not a release figure; record route-25-26
route-26     four levels, fresh clone, 1.6     +8.5       0         +4.8 (FF)     0           0         62,961     8,398       release 1.6; SIGNOFF PASS at all four levels (29 checks each, --record), three levels equal to route-24; figures of the speed grade; record route-25-26
route-27     make signoff, fresh clone, 1.6    +6.6       0         +3.7 (FF)     0           0         62,961     8,398       commit 7db1c8d, 5 h; SIGNOFF PASS at romblon, romblon_eco1 and romblon_compact (30 each), own scripts pass; romblon_1g2 fails rebuilt (its hold ECO's order followed object addresses); figures of the speed grade; record route-27-28
route-28     speed grade twice, name order     +9.7       0         +4.9 (FF)     0           0         n/a        n/a         commit f431a79, two builds side by side from the floorplan; equal file by file (28 of 28); figures of the final stage's report; its views committed; record route-27-28
route-29     make signoff, fresh clone, 1.6    +8.2       0         +4.9 (FF)     0           0         62,961     8,398       release 1.6 signed off: commit 4b0a3d6, 4 h 58 min, exit 0; SIGNOFF PASS at all four levels (30 checks each), own scripts pass; equal to route-27 and route-28 file by file but for the build folder's name; figures of the speed grade; record route-29
bench-04     bench only, read-data faults      n/a        n/a       n/a           n/a         n/a       n/a        n/a         bench that reads the shadow registers at full width; the EXPONENT and RESCALE read-data faults pass the bench of b8a3a65 and fail the new one; 16 of 16 at four levels on the RTL; record bench-04
route-30     make signoff, fresh clone, 1.7    +8.2       0         +4.9 (FF)     0           0         62,961     8,398       release 1.7 signed off: commit 5fe13dc, 4 h 14 min, exit 0; SIGNOFF PASS at all four levels (30 checks each), own scripts pass; every figure equal to route-29; figures of the speed grade; record route-30
===========  ================================  =========  ========  ============  ==========  ========  =========  ==========  ========================================
