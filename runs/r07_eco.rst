r07: ECO with every long wire split (rejected)
==============================================

r07 repeated the r06 ECO with one more step, ``repair_design
-max_wire_length 500 -slew_margin 20 -cap_margin 20`` on the extracted
layout, to take the slew misses of r06 away for good. It found 291 long
wires and inserted 407 buffers in 307 nets, then the same setup and hold
repairs, and routed to 0 violations.

The flow's final report was worse on every count that mattered::

    finish__timing__setup__ws   -1.9541
    finish__timing__setup__tns  -40.5376
    finish__timing__drv__max_slew  5 (four capture SRAM A_ADDR[3] pins at 0.77 ns, limit 0.60)

The split wires got the smallest buffers, so the register port's address
decode into the settings' clock-gate enables gained three ``sg13g2_buf_1``
stages::

    Startpoint: u_host_port.request_address[10]$_SDFFE_PP0P_
    Endpoint: u_regs.u_open_threshold_gate.u_gate
    fanout445/X (sg13g2_buf_1)  ...  wire4138/X (sg13g2_buf_1)  ...  wire4134/X (sg13g2_buf_1)

The step was dropped, so ``flow/eco.tcl`` stays as in r06, and r07 was not
given to sign-off. The misses of r06 need the fix at their cause (a
register stage on the read data, or the register block placed beside the
capture row), not more buffering.
