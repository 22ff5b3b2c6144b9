route-02 and the keep trial: grid width and register names
==========================================================

route-02 is route-01 with the M8 straps narrowed from 0.8 um to 0.544 um (the M6 pads of the stacked vias follow the strap width, and M6.W.2 allows 0.64 um) and with limits for the scan ports in ``func`` and ``mbist`` in the configuration. The flow ran again from the power grid, and ``signoff run`` in full after it.

* M6.W.2 is gone, and so are the ``sdc`` misses. A new rule fails::

     fail rule/M7.W.3: 553 of 'M7 horizontal width may not be an even integer multiple of its minimum width' at (106.92, 58.59) ...

  The markers sit on the same via stacks, now on M7. The next grid change is in progress.
* The static drop rose from 1.45% to 1.69% with the narrower straps (limit 2%).
* Setup slack at SS is +35.5 ps and hold at FF +7.1 ps. Everything else that passed in route-01 passed again.

The ``rtl`` check failed as in route-01. To test the diagnosis of route-01 we synthesized once without ``SYNTH_OPT_HIER`` (trial ``keep``: 62,698 cells and 7,130 registers, the constant register bits kept) and ran ``signoff run --only rtl`` on its placed database::

   FAIL  rtl   5 of 6 items passed
         fail registers: 431 of 6228 registers' next states differ from the RTL: u_mbist.expect_delay[0], u_mbist.running, ...
         note: 852 registers of the RTL have no partner: u_mbist.read_delay[1][0], u_mbist.expect_delay[0][0], ..., u_lane1.u_delay.stage[8][58] ...
         note: 848 registers of the final netlist have no partner: u_lane0.u_delay.stage[0][100] ...

The luminance registers no longer differ, so the dropped constant bits were part of the cause, but not all of it. The proof now fails on 2 registers and leaves 4 undecided, all in the MBIST controller, and the random runs then find differences. The common cause is naming: registers held in unpacked arrays (the RGB delay line, the MBIST read and expect pipelines and address registers) are named one way in the synthesized netlist and another in the RTL as the check reads it, so about 850 registers have no partner and start from other random values. The fix is to give the flops the RTL's names in synthesis, or to write those registers without unpacked arrays, and then to synthesize without ``SYNTH_OPT_HIER``. It is not done yet, so ``rtl`` stays open, and the trial was stopped at detailed routing.
