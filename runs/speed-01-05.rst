speed-01 to speed-05: the speed grade at 1.2 GHz
================================================

The speed grade ``romblon_1g2`` is revision 2 laid out anew with the settings of ``flow/settings/1g2.mk`` in revision 2's 396 core rows, with ``core_clk`` at 833 ps in ``func`` and ``mbist``. speed-01 to speed-04 ran in the working build folder at 8 threads (speed-03 and speed-04 in a copy of the variant's folder from speed-02's stitched database); speed-05 is a fresh clone at 6 threads. Timing figures before routing are the flow's own estimates, and those after routing are sign-off's (``signoff run --only timing``) unless noted.

speed-01: the trial
-------------------

Revision 2's sources were synthesized at 833 ps (57,487 cells, 7,425 um2, 53.6% LVT, no SLVT) and taken through placement, the tree and global routing with the released stages, with the SLVT libraries loaded but barred. At placement with ideal clocks 35 endpoints failed, in the luminance sum of lane 1 and in the output buffer. Setup repair without SLVT stopped at -70.8 ps (``u_lane1/u_luma/total_7[18]``). After the tree the classes were::

   -421.8 ps  u_ring/*/SI <- core_clk          23 groups, the scan links from core into ring registers
    -76.7 ps  u_lane1/u_luma/total_*[*]/D      distance_6 to total_7, a barrel shift and a three-input add in 23 cells
     -0.2 ps  u_stream_out/pix_out_data[*]/D <- pix_out_ready
    hold -32.7 ps at u_stream_in/port_data[36]/D, 75 endpoints, after 4,558 hold buffers (+2.6% area)

The scan links: ``scan_en`` is 0 in ``func`` and ``mbist``, but the SI pins of the SDFH cells have no condition on SE, and at 833 ps against 5 ns the nearest core edge before a ring capture is 2 ps away (6 x 833 = 4,998 ps). The output buffer: at placement ``pix_out_ready`` reached ``buffer_data[169]`` 1.7 ps short with ideal clocks, through an OA211, an OR4 and one BUFx5 driving 26 loads, the write enable of all three entries (design review S-2). Global routing had no overflow (12.69% of the resources used).

speed-02: the patch, the scan links, SLVT and LVT clock gates
-------------------------------------------------------------

Four changes: the output buffer patch ``eco/1g2/rtl.patch`` (proved equal to revision 2 at every output by ``make prove-1g2-stream-out``), a bound of one core period with hold not checked on the scan links into the ring registers, SLVT in setup repair only, and LVT clock gates. The placement repair closed the luminance sum with 114 SLVT cells (0.20%), the tree ended at +1.33 ps with 202 (0.35%), and global routing at 0.00 ps with 419 (0.66%), no overflow. The LVT gates take about 7 ps off each gated branch at SS (38.0 against 45.5 ps) and did not move the west inputs: hold after the tree was -32.4 ps, as before.

The database was routed to the end. Sign-off timing failed only on hold at the west pixel inputs, 75 endpoints in every mode at every corner::

   fail hold/func/SS: -0.04158 ns, pix_in_valid to u_stream_in/port_valid$_SDFF_PP0_/D; 75 of 13870 endpoints miss
   fail hold/func/FF: -0.031976 ns, same path; 75 of 13870 endpoints miss
   fail hold/shift/FF: -0.032958 ns, same path; 76 of 20604 endpoints miss

On sign-off's extracted wires the mean clock arrival was 271.7 ps at SS and 167.4 ps at FF, and the west port registers, below the tree's four LVT delay buffers, were at 302 to 306 ps and 187 to 192 ps, late at both corners. Their setup at SS was +54 to +69 ps, their hold at FF -33 to -41 ps. The flow's own estimate had put the same registers 53 ps early at SS: its clock wire estimate read the gated branches' arrivals about 80 ps later at SS than their extraction, and the west registers' within a few ps of it. A hold buffer costs about twice its FF delay at SS, so setup and hold together, 21 to 28 ps, could not pay for one.

speed-03: a branch of their own for the west port registers
-----------------------------------------------------------

The tree stage now takes the 75 west port registers off their leaves and hangs them on a chain of RVT BUFx4 from the clock root with four leaves along the edge. RVT delay falls more from SS to FF than the LVT tree's, so the registers come later at SS and earlier at FF against the mean. The chain's length was set on the tree stage's estimate, against the mean of all registers::

   stages  registers at SS   mean at SS   registers at FF   mean at FF
   6       537 to 547 ps     339 ps       301 to 312 ps     214 ps
   3       403 to 414 ps     335 ps       228 to 239 ps     210 ps
   2       329 to 341 ps     330 ps       186 to 196 ps     207 ps

With two stages, and the west paths repaired for hold to 5 ps while every other path keeps the stage's margin, global routing ended at -1.34 ps setup and -7.3 ps hold. Routed, sign-off timing passed setup everywhere and missed hold at 5 endpoints at SS (-6.8 ps, ``pix_in_data[42]``) and 20 at FF (-4.8 ps, ``u_stream_in/port_data[35]`` into a decode macro's address), 49 ps in all.

speed-04: a hold ECO on the routed database
-------------------------------------------

The misses lie within the difference between the flow's estimates and the extraction, so they are repaired after routing, on extracted wires (``flow/scripts/hold_eco.tcl``). Three points were found on the way:

- Detailed routing of the ECO's nets on the routed database broke the connectivity of untouched nets and stopped with a segmentation fault (``checkConnectivity break, net ring_in_data[3]`` and others). The stage now takes every wire out and routes again from the guides of every net, which ended with no violation in the same time as a first detailed route.
- With the constraints read on the loaded database before extraction, the port budgets counted from a register that was no longer at the mean on the extracted wires. The ECO saw every path at +5.1 ps or better, and sign-off still found the same 5 west inputs 7.8 ps short at SS. The FF misses were gone. The constraints are now read again after the extracted wires are loaded.
- Repair then left three west inputs short at SS (-6.0 ps, ``port_data[54]``). At SS, setup and hold of a west input share about 30 ps. A BUFx2 of about 25 ps given to each short endpoint left ``port_data[48]`` 2.0 ps short of setup, ``port_data[50]`` 3.5 ps short of hold, and a net between two such buffers at one register that sign-off found without full parasitics, because the endpoints were carried as timer objects across the first insertion. The endpoints are now taken by name first, and each gets a BUFx12f (about 16 ps at SS).
- In the clean clone (speed-05, first pass), the three ECO buffers drove nets whose names were those of other ECO buffers (``-buffer_name`` and ``-net_name`` with one prefix), and the SPEF reader took 360 of their nodes for pins of those buffers (``STA-1652 ... pin hold_eco10180:8 not found``), as in route-09. Buffers and nets now take prefixes of their own. On that pass's own extraction, read with the constraints after the SPEF, setup was -1.42 ps at ``port_data[48]``, which had got a buffer of its own for a hold slack that was under the 5 ps margin but above zero, and lost 11 ps more of setup when routed again. Only endpoints below zero now get one, and only with 30 ps of setup slack.

speed-05: a fresh clone
-----------------------

``make final-1g2`` ran in a fresh clone with an empty build folder at 6 threads, with the flow of commit 5a0a959 (the two later commits change only the hold ECO's names and the constraints' selection below). Synthesis to routing took about 35 minutes, the hold ECO with its second detailed route about 25. The ECO found 104 endpoints under its margin, added 54 buffers by repair and gave two endpoints a BUFx12f of their own::

   final |  0 |  54 |  0 | +0.0% |  -5.994 | -13.305 | u_stream_in/port_data[54]$_DFF_P_/D
   endpoints given a buffer of their own: 2
   hold buffers added: 56
   routing violations: 0

Commit 3dfda71 then changed the at-speed constraints' bound on the scan links to name only the ring registers' scan inputs that a core register drives through buffers, because ``signoff run --early`` on the clone's global-placed database failed ``exceptions`` with the bound matching no path: before stitching each scan input takes its own flop's output. The databases were built with the earlier selection, which named every ring register's scan input, and sign-off read the later one. The early run then passed, and an early run on a routed database found every one of the 19 exceptions matching paths.

``signoff run signoff/romblon_1g2.toml --record`` on the clone's databases at commit 3dfda71 ended in SIGNOFF FAIL with 29 checks passed (frozen, antenna, levels and record not applicable) and one failed::

   FAIL  slack        51 of 54 items passed
         fail hold/func/SS: -0.001227 ns, pix_in_data[50] to u_stream_in/port_data[50]$_DFF_P_/D; 1 of 13870 endpoints miss
         fail hold/mbist/SS: -0.001227 ns, same path; 1 of 13870 endpoints miss
         fail hold/shift/SS: -0.000879 ns, same path; 1 of 20604 endpoints miss
   PASS  faults       12 of 12 items passed
   figures: synth_cells=57599 cell_area_um2=8529.3 power_mw=111.08 period_ns=0.833 setup_slack_ns=0.006172 hold_slack_ns=-0.001227

By our own read of the flow's extraction with the constraints read after it, ``port_data[50]`` had +26.4 ps of setup and -1.1 ps of hold at SS, so the ECO's bound of 30 ps gave it no buffer of its own, while the two endpoints that got one, ``port_data[48]`` and ``port_data[54]``, ended at +7.6 and +6.2 ps of setup. The miss stands in ``tb/pending``. Every other figure met its limit: drop 1.39% on VDD and 1.35% on VSS, clock-pin slew 41.2 ps at TT, port registers within the port skew limit at every corner, SLVT 0.57% (370 cells), routing, DRC on 56 of 276 windows and LVS clean, the bench and its goals at 0.833 ns (1,875 pixels per 1,000 cycles in the burst, 2,666 cycles for the memory test), equivalence, crossings and the 12 faults.

Own scripts on the clone's databases: the abstract against revision 2's (194 of 194 pins and the outline equal), the four-state reset check (330 cycles), scan shift (8 chains, 3,324 cycles) and capture (660 of 660 macro inputs observed, no unknown bit), the floorplan check on the global-placed and legalized databases (15 of 15 each, 54.17% at the floorplan) and the target check (6 of 6, 56.75% routed, chains of 830 and 831) passed, and the read-back of the views passed with no port better than flat by over 0.5 ps (largest difference from sign-off 0.01 ps). The models' pessimism reaches 13.5 ps at SS, so they read ``pix_in_data`` at -6.7 ps of setup and -11.2 ps of hold at SS, against +6.2 and -1.2 ps flat.

=================================  ============  ============  ============  ============
Sign-off figure                    speed-02      speed-03      speed-05      limit
=================================  ============  ============  ============  ============
Setup, worst, all modes (ps)       met           met           +6.2          0
Hold misses at SS                  75            5             1             0
Hold misses at FF                  75            20            0             0
Worst hold (ps)                    -41.6         -6.8          -1.2          0
=================================  ============  ============  ============  ============

The flow's estimate of static drop on speed-02's first placed database read 1.85% on VDD and 1.76% on VSS (revision 2: 1.76%), under the 2.6% at which the grid would have changed, and sign-off on the workload read 1.39%.

A second sign-off run on the same databases with the pending row (speed-05b) ended in SIGNOFF OPEN with 30 checks passed (frozen, antenna and levels not applicable) and ``slack`` open on that row alone, with the record check comparing every figure against the rows that the first run wrote.

Not run in this release: the derivative's and revision 2's builds with the changed shared stages, and ``make signoff`` of all four levels. Revision 1 was rebuilt from them at commit 01aa806 (run verify-24) and equals route-22 in 28 of 28 files.

