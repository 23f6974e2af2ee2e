r08: wire estimates and ECO extraction at the sign-off corners
==============================================================

Commits d6c50af and c329c86, ``make signoff`` from a clean checkout, stopped
in the ECO. No sign-off run: the run's own reports decided the next step.

What changed
------------

In r06 the ECO read its extracted layout with the nominal capacitance at
every corner and saw +0.48 ns of setup where the sign-off's slow corner
read -0.10 ns. The sign-off's slow SPEF carries ``*C_UNIT 1.12 PF`` and its
fast SPEF ``0.88``, over an extraction identical to the ECO's (same rules,
the technology LEF's 20 ohm a cut). So:

- ``flow/layer_rc.tcl`` (``LAYER_PARASITICS_FILE``) gives the flow's wire
  estimates the kit's via resistance and the corner's capacitance scale;
- ``flow/eco.tcl`` extracts once and reads the SPEF for each corner with
  its scale.

A first ECO on the r04 route with these views (trial ``eco4``, 4 threads)
also ran ``repair_design`` with margins. The nets that it creates have no
extracted wires, so it put an ``sg13g2_buf_1`` on 415 fF of the core reset
net, which the router's antenna diodes then joined; the routed result read
-1.56 ns and 2.6 ns of slew. ``repair_design`` was taken out of the ECO
(c329c86), and the long-wire buffers start at 2.2 ns of slew, 88% of the
limit.

Flow, from the clean checkout
-----------------------------

With the new estimates the tree stage ended at -0.45 ns and global route
at +0.015 ns with no overflow (total wire length 3,094,826 um). The ECO's
extraction of the routed layout then read::

    worst slack max -0.64
    u_regs.response_data[19]$_SDFF_PP0_/D   8.66   9.31   -0.64 (VIOLATED)
    u_regs.response_data[22]$_SDFF_PP0_/D   8.67   8.63    0.04 (MET)
    _167686_/B1      2.51    3.18   -0.67 (VIOLATED)
    _167680_/Y       2.51    3.18   -0.67 (VIOLATED)

The path, slow corner, extracted::

    u_capture.read_select[0]$_SDFFE_PP0N_/Q (sg13g2_sdfrbpq_2)          2.879
    fanout460/X (sg13g2_buf_16)                      30 fF  slew 0.034  3.724
    _167673_/Y (sg13g2_a22oi_1)                     128 fF  slew 1.654  5.014
    _167680_/Y (sg13g2_nand3_1)                     232 fF  slew 3.179  8.269
    _167686_/Y (sg13g2_a221oi_1)                                         9.061
    u_regs.response_data[19]$_SDFF_PP0_/D                                9.308
    slack                                                               -0.644

``_167680_`` stands at x = 683 um in the capture area and ``_167686_`` at
x = 1,489 um in the register block: 806 um of wire behind a NAND3 of the
smallest size. The flow's estimate at global route was short of the
extracted 0.29 fF/um on this crowded wire, so no repair saw it, and the
ECO's buffers on the slewing nets left -0.56 ns. The ECO was stopped.

Decision
--------

The fix is at the cause, an RTL change after the freeze with this report
and r06 as its reason (cb615fa): the capture unit registers the selected
word before it leaves for the register block, and ``read_done`` follows a
cycle later. The wire to the register block then starts at a flip-flop and
has a cycle of its own. Run r09 takes the change through the whole flow.
