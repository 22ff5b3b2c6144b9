ir-hotspot: extra straps over the 64-word macros
================================================

route-11 signed off with a static drop of 1.85% on VDD and 1.72% on VSS, against the limit of 2%. Both peaks sit at the lane 1 log2 macro (``u_lane1/u_gain/u_log2_ram/u_macro``), with its lane 0 twin 0.08 points lower. This run adds one M5 pair and one M8 pair of the regular shape across each 64-word macro. The flow ran again from the power grid, and the sign-off checks on the grid, the drop, routing, DRC and power followed.

Cause
-----

We read route-11's ``ir/VDD.voltage.csv`` and ``ir/VDD.current.csv`` from the sign-off run beside the grid in its database. The voltage file gives each macro one value, at its centre, where the solver joins its supply pins. The worst lines of VDD::

   u_lane1/u_gain/u_log2_ram/u_macro,VDD,M1,101.9230,28.7760,0.687048
   u_lane1/u_gain/u_exp2_ram/u_macro,VDD,M1,120.5530,28.7760,0.691160
   clkbuf_0_u_lane1/apply_clock,VDD,M1,102.2760,24.5700,0.693265

A ``fakeram7_64x28`` is 14.63 um by 6.0 um and has 8 supply pins a net on M4, each 0.096 um tall. In sign-off's power run it draws 3.42 mW (4.9 mA), against 4.32 mW for a 256-word macro, whose 42 um height holds 56 pins a net. Around the lane 1 log2 macro the route-11 grid gave:

* two M5 straps of each net across it (VDD at x = 100.73 and 107.21 um), so 16 M4 to M5 vias of two cuts feed its 4.9 mA. The west strap, 1.2 um from the centre, carried 3.28 mA of it.
* one VDD M8 strap inside its outline (y = 26.59 to 27.14 um). The next one, at y = 31.99 um, passes 0.1 um above its top edge and is reached only over the M5 straps beyond it. VSS has one strap inside and one that straddles the lower edge.
* the VDD M9 strap over its west edge (x = 94.48 to 96.08 um), and the VSS M9 strap 0.9 um west of that edge. The next ones are 12 to 15 um east of the centre.

So most of the current runs along one 0.544 um M8 strap from the M9 strap to the stacked via at x = 100.73 um. That segment carries 1.46 mA over 4.7 um, about 3.5 ohm at the kit's 0.40 ohm a square, which is 5.1 mV of the 12.95 mV. The stacked via below it carries 1.51 mA through two columns of 7 cuts on each level, about 2 ohm or 3 mV. The rest is the M4 to M5 vias and the pins. On VSS two M8 straps carry about 1 mA each over 6.5 um from the M9 strap to the first M5 strap. The exp2 macros of the same type, with three VDD M5 straps across them and a VDD M9 strap over their west half, drop 8.8 mV.

The route-02 narrowing of the M8 straps from 0.8 um to 0.544 um made this M8 run 47% more resistive. The two cut columns of route-03 are fixed by M7.W.3, so more cuts in one stack were not an option. The flow's own estimate did not show the hot spot, because it counted 0.6 mW for each 64-word macro and 1.5 mW for each 256-word one. ``flow/scripts/report_ir.tcl`` now counts the power that sign-off's workload gave them.

Fix
---

``flow/scripts/pdn.tcl`` adds, for every 64-word macro, one M5 pair halfway between the regular M5 pairs across it and one M8 pair halfway between the regular M8 pairs across it. The positions follow from the macros' placement: M5 at x = 103.57 and 123.01 um (VSS, VDD 0.288 um east), M8 at y = 28.35 um in lane 1 and 82.35 um in lane 0 (VSS, VDD 0.944 um north). Each macro now has three M5 straps and two M8 straps of each net inside its outline. The straps, widths, spacings and via stacks are the regular ones, so no new via shape is drawn. The grid stage checks that every 64-word macro has two M8 straps of each net across it. Without the extra M8 pairs that check stops the stage::

   FAIL: macro u_lane0/u_gain/u_exp2_ram/u_macro is crossed by 1 M8 straps of VDD, not 2

Candidates
----------

We judged candidates on route-11's placement, with the grid taken off and built again by each candidate, then solved as in ``report_ir.tcl`` but with sign-off's macro power, 0.7 V and M8 and M9 at 0.401 ohm a square. On route-11's own grid this session read 16.8 mV on VDD and 15.6 mV on VSS, where sign-off read 12.95 mV and 12.07 mV, so the figures below scale down by about 1.29.

=======================================================  ==============  ==============
Grid (estimate on route-11's placement)                  VDD             VSS
=======================================================  ==============  ==============
route-11                                                 16.8 mV, 2.40%  15.6 mV, 2.24%
extra M8 pairs only                                      12.5 mV, 1.79%  12.4 mV, 1.77%
extra M8 and M5 pairs (this run)                         10.5 mV, 1.50%  10.2 mV, 1.46%
=======================================================  ==============  ==============

Two macro grids were tried first and left. A macro grid with its own M5 straps at 2.16 um cuts the core's M5 straps over the macro and its halo, and pdngen trims its straps to the pin rows. VDD then lost the M8 strap above the macro and gained little. Adding M8 straps to that grid helped VDD, but pdngen cut the core's M8 straps back to 87.6 um, which left the lane 1 log2 macro's VSS without an M9 strap. With the extra core M8 pair in place of the grid's own M8, the macro grid drew stacked vias 0.296 um tall where its straps ended on a core M8 strap at the macro edge. That via shape has not been through the deck, so we kept to regular straps.

Global routing of route-11's tree database on the new grid had no overflow. M5 usage rose from 4.25% to 4.42%, M6 fell from 6.95% to 6.92%, and the wire length rose from 322,769 um to 323,152 um. ``signoff run --only grid`` passed on the placed database (7 of 7). Its ``ir`` check can't be run before routing (``extraction found no routed net``).

Result
------

The flow ran again from the grid on route-11's build (``make final FLOW_THREADS=4``, 43 minutes to the GDS). Detailed routing took 17.7 minutes and 5 iterations and ended with no violation, as route-11 did. Then::

   signoff run signoff/romblon.toml --only grid,ir,drc,routing,power -j 4 --out build/signoff-ir
   PASS  grid         7 of 7 items passed, 47 s
   PASS  power        4 of 4 items passed, 244 s
   PASS  routing      6 of 6 items passed, 273 s
   PASS  ir           2 of 2 items passed, 363 s
   PASS  drc          3 of 3 items passed, 580 s
           note: 24400 markers lie in 18 rules that stock blocks break too, and are not judged

The deck ran on 56 of the 276 windows, so we ran ``drc`` once more with ``--seed 2``. It drew windows with other markers (6,719 of 25,911 shared) and passed as well. The unjudged markers rose from 22,717 to 24,400 on the default draw, almost all in the via rules that the regular grid already breaks (V2.M3.AUX.2 +493, V5.M6.AUX.2 +503, V7.M8.AUX.2 +518).

==========================================  ===============  ===============
Figure                                      route-11         ir-hotspot
==========================================  ===============  ===============
Static IR drop, VDD (signoff)               12.95 mV, 1.85%  8.11 mV, 1.16%
Static IR drop, VSS (signoff)               12.07 mV, 1.72%  7.86 mV, 1.12%
Exp2 macros, VDD (signoff)                  8.8 mV           5.9 mV
Flow estimate at placement, VDD / VSS       2.85% / 2.64%    1.76% / 1.70%
Power on the workload (signoff)             92.6 mW          92.6 mW
Signal wire length (signoff)                234,117 um       234,379 um
Signal wire on M5 (signoff)                 13,089 um        13,393 um
Signal wire on M6 (signoff)                 17,874 um        17,727 um
Signal wire on M7 (signoff)                 879 um           754 um
Router violations, DRC (signoff)            0, 0             0, 0
Setup slack, worst (signoff)                +32.6 ps         +34.2 ps
Hold slack, worst (signoff, FF)             +7.0 ps          +4.9 ps
==========================================  ===============  ===============

The flow estimate is ``make reports`` with the new macro power, at SS and 0.63 V, so it reads higher than sign-off. Both rows of route-11 come from the same script run on route-11's placement. The worst point of both nets is still the lane 1 log2 macro, now 5.9 mV below the limit on VDD. The next one that is not a 64-word macro is a clock buffer of the lane 1 decode units at 6.2 mV. ``python3 scripts/ir_map.py build/signoff-ir/ir build/signoff-ir/ir_map.png`` draws the map of both nets.

A second run with ``--only placement,macros,slack,clocks,electrical,lvs`` passed every item (54 of 54 in ``slack``, 21 of 21 in ``clocks``). The cell count and placement figures equal route-11's. Not run: the other checks of a full ``signoff run``, among them ``rtl``, ``crossings``, ``sdc``, ``faults`` and ``record``, so ``runs/signoff.csv`` still holds route-11.
