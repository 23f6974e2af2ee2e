r05: ECO with margins on the global-route estimates
===================================================

The first scripted ECO (``make -C flow eco``) took the r04 routed database,
repaired slew, setup and hold on global-route estimates with a hold margin
of 0.15 ns and slew and capacitance margins of 30% and 20%, legalized the
new cells with every other cell locked, and routed every signal net again.
It inserted 31 buffers in 28 nets and 6 hold buffers, and changed 482 cells
in all. The router ended with 0 violations after two antenna rounds.

The whole sign-off run on the result (``--record``) passed everything but
two items. Hold now passes at every corner (+0.012 ns at the slow corner),
the SRAM output capacitance miss is gone, and DRC (28 minutes), LVS and the
drop pass. The drop was fed this time at the 286 points where the chip's
TopMetal2 grid crosses the TopMetal1 straps::

    ir  static, with ideal supplies: VSS at the 146 points of power.sources; VDD at the 140 points of power.sources
    ir_drop_pct 0.129, ir_drop_mv 1.544

Misses::

    slack  setup/func/slow_1p08V_125C: -0.12186 ns, u_input.smp_first$_SDFF_PP0_/Q to u_conditioner.y[0]$_SDFF_PP1_/D; 2 of 14618 endpoints miss, by 0.2114 ns in all
    electrical  slew/func/slow_1p08V_125C: 12 pins over; worst _167284_/A2 3.194 ns (at most 2.507)

Diagnosis
---------

Routing every net again moved single paths by up to 0.15 ns, which turned a
path that met into a setup miss. The long wires were not buffered, because
on the estimates their slew stayed inside even the 30% margin: the
estimate of those 730 um nets is 2.0 ns, and extraction gives 2.6 to 3.2 ns.

Fix
---

The ECO now works on the extracted layout first: it buffers each net over
its slew limit (midway, or at the load pin when that is the pin over the
limit), repairs setup and hold against the extracted wires with 0.15 ns of
margin on both, and only then legalizes and routes. Repairs on estimates
are left out, since with the new cells in place they stopped on guides
that miss pins (RSZ-0074). The result is run r06.

The own checks ran on this layout as well: the scan shift through all eight
chains (1,002 to 1,006 flops on ``clk_core``, 67 on ``clk_reg``), the
four-state reset check on the final netlist, TopMetal2 (no shape), and the
accumulator loops with the sign-off's slow-corner parasitics (worst +2.298
ns, bin 10 ``acc_re``). All passed.
