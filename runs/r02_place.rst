r02: shared tie cells, outline at 53%
=====================================

The second placement shares each tie cell between up to eight flip-flop
reset pins (``flow/tie_share.tcl``, after scan replacement), and holds the
placed design to the floorplan and scan targets with ``make -C flow check``.
Same RTL as r01, die 2,160 x 1,080 um, 8 threads, about 6 minutes to
detailed placement.

.. image:: r02_place.png
   :width: 800

Tie cells fell from 7,962 to 996, and the floorplan database from 55,269 to
47,301 instances. Standard-cell area at the floorplan is 820,328 um2, so with
the SRAMs' 384,315 um2 the 2,264,807 um2 core starts at 53.2%, the
specification's 53%. ``check_floorplan.tcl`` passed every item::

    ok    die 2160.00 x 1080.00 um, aspect 2.000
    ok    starting utilization 53.2% (cells 820328 um2, macros 384315 um2, core 2264807 um2)
    ok    SRAMs in their corners, north row R0, south row MX
    ok    no cell of 51971 in the 8 SRAM halos and channels
    ok    143 signal ports on their edges, layers and gaps
    ok    7105 scan flops on 8 chains
    ok    check_power_grid VDD
    ok    check_power_grid VSS
    check_floorplan: all targets met

The early sign-off run on the detailed placement passed lock, sdc,
constrained and exceptions (36,576 timed endpoints, 13 exceptions).

Timing at the slow corner with estimated parasitics was -3.30 ns after the
flow's repair_design, again on the reset fanout into the clock-gate enables.
A trial ``repair_timing -setup`` outside the flow met every path (WNS
+0.01 ns, TNS 0). The worst endpoints then are the register port read
multiplexer, the bank's multiply and the capture SRAM enable::

    u_regs.response_data[3]$_SDFF_PP0_/D                 0.01 (MET)
    u_bank.gen_bin[8].u_bin.high_re[12]$_DFF_P_/D        0.06 (MET)
    u_capture.sram_enable[1]$_SDFF_PP0_/D                0.12 (MET)

The placer's routing estimate still reports 13.8% of tiles over capacity
at global placement. Global routing will show whether that is real.

Not run: clock tree, routing, DRC, LVS.
