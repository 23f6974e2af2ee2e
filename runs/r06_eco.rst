r06: ECO on the extracted layout
================================

The ECO now repairs against the extracted wires: it buffered the 8 nets
over their slew limit, repaired setup and hold with 0.15 ns of margin (656
hold buffers, mostly on the scan and SRAM data paths), legalized the new
cells with every other cell locked and routed all signal nets again. The
router ended with 0 violations.

.. image:: r06_final.png
   :width: 800

The whole sign-off run passed every check but two::

    electrical  slew/func/slow_1p08V_125C: 13 pins over; worst _176527_/A2 3.065 ns (at most 2.507)
    slack  setup/func/slow_1p08V_125C: -0.10334 ns, u_capture.read_select[1]$_SDFFE_PP0N_/Q to u_regs.response_data[18]$_SDFF_PP0_/D; 2 of 14618 endpoints miss

Hold met at every corner. The own checks passed on this layout: the scan
shift through all eight chains and the four-state reset check on its
netlist, no TopMetal2 on its GDS, and every accumulator loop with the
sign-off's slow-corner parasitics (worst +2.233 ns, bin 10 ``acc_re``).

Diagnosis
---------

Both misses sit on one structure. The register block ``u_regs`` is placed
beside the north gap, next to the log SRAMs, while the capture read
registers are in the west, so its read multiplexer gathers capture data over
700 to 1,000 um, through small NOR and AOI gates (the picture shows the
registers in pink, the capture in blue)::

    _167476_/Y (sg13g2_inv_1)    175.2 fF  slew 0.897   3.221
    _167870_/Y (sg13g2_nor2_1)   186.3 fF  slew 2.368   5.380
    u_regs.response_data[14]$_SDFF_PP0_/D                   6.441

The ECO's own extraction reads these paths about 0.25 ns faster than the
sign-off's slow corner with maximum RC, and routing every net again moves
the long wires, so each round leaves a few of them over.

Next
----

Run r07 splits every wire over 500 um as well. The fix at the cause is a
register stage for the capture and log read data inside ``u_regs``, or a
placement region that keeps the register block beside the capture row; the
first is an RTL change after the freeze, with this report as its reason.

SRAM clock lead
---------------

Measured on the r06 database one corner a session (``flow/clock_lead.tcl``
with placement estimates of the wires, midway between early and late rise,
against the register mean)::

    lead slow u_capture.u_capture_sram0.u_macro    0.818 ns (pin 1.607 ns, register mean 2.424 ns)
    lead slow u_log.u_log_sram1.u_macro            0.938 ns (pin 1.486 ns, register mean 2.424 ns)
    lead fast u_capture.u_capture_sram0.u_macro    0.488 ns (pin 0.721 ns, register mean 1.209 ns)
    lead fast u_log.u_log_sram1.u_macro            0.565 ns (pin 0.644 ns, register mean 1.209 ns)

So the lead is 0.80 to 0.94 ns at the slow corner and 0.49 to 0.57 ns at
the fast one, as the plan expected from buffer delay, and the SRAM address
and data hold is met at both with the hold buffers of the ECO.

Routing density
---------------

The flow's routing density picture of the final layout (red dense, green
sparse; the SRAMs show as blocked). The densest spots are in the bank and
around the register block, and no region overflowed in global routing.

.. image:: r06_congestion.png
   :width: 600
