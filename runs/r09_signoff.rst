r09: registered capture read data, whole sign-off run
=====================================================

``make signoff`` from a clean checkout of cb615fa (the RTL change of r08),
8 threads. Every stage ran: synthesis to GDS, the ECO, the whole sign-off
run and the own checks.

Flow
----

With the capture read data registered, the tree stage ended at -0.00 ns
and global route at +0.010 ns setup and +0.051 ns hold, with no overflow
(total wire length 3,137,104 um). The ECO's extraction of the routed layout
read -0.56 ns on one endpoint, the new ``u_capture.read_data[29]`` (the
four-way word select spans the north and south capture strips), repaired
it by sizing, added 505 hold buffers and 7 long-wire buffers, and routed
every signal net again; the router ended with 0 violations. The ECO's own
second extraction then read +0.60 ns setup and +0.09 ns hold.

Sign-off
--------

The tool's lines (24 checks passed)::

    FAIL  slack        30 of 31 items passed
            fail pending/*: nothing fails under the pending row ldv_top:slack: remove the row
    FAIL  routing      5 of 9 items passed
            fail rules/Metal_Spacing/Metal2: 6 ...
            fail rules/Min_Area/Metal2: 8953 ...
            fail rules/Min_Area/Metal3: 678 ...
            fail rules/Min_Area/Metal4: 152 ...
            note: no wire has a patch: extract_parasitics drops them, so write the database and the DEF before it
    FAIL  drc          3 of 7 items passed
            fail rule/M2.b: 2 ...   fail rule/M2.d: 44797 ...   fail rule/M3.d: 4058 ...   fail rule/M4.d: 945 ...
    open  electrical
            fail slew/func/slow_1p08V_125C: 1 pins over; worst u_log.u_log_sram1.u_macro/A_DIN[49] 0.6026 ns (at most 0.5952)
            fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_capture.u_capture_sram0.u_macro/A_DOUT[26] 86.17 fF (at most 64)
    figures: setup_slack_ns=0.59862 hold_slack_ns=0.08945 power_mw=60.703 cell_area_um2=9.7609e+05 wire_length_um=2.2134e+06

Setup and hold are met in both modes at every corner (the slack item fails
only because its pending row is now stale). Worst paths by class, slow
corner, mode ``func``::

    clk_core        u_input.smp_first -> u_conditioner.dc[18]                  +0.599
    clk_core        u_output.pending[1] -> u_output.word_down[0]               +0.613
    clk_core        u_bank.gen_group[0].difference[3] -> gen_bin[1].high_re[11] +0.636
    port crossing   u_host_port.request_address[8] -> u_regs.response_data[5]  +1.989 (max_delay 7.142)
    hold (fast)     +0.089

Causes of the misses, each fixed in the ECO script for run r10:

- Routing and DRC: the ECO extracted its result for its own report before
  writing the database, and extraction drops the router's patches, so
  thousands of wires lost their minimum-area patches. The router itself had
  ended with 0 violations.
- ``A_DIN[49]``: 0.59 ns before the ECO's new routes, 0.6026 ns after them.
  The long-wire buffers used the design limit with a margin, but an SRAM
  input's own limit of 0.5952 ns had none.
- ``A_DOUT[26]``: its read flip-flop stood 280 um from the pin, so the SRAM
  output drove 86 fF. The plan places read flip-flops beside the pins; the
  placer did not keep them there.

The own checks passed on this layout: the floorplan and scan targets (53.9%
starting utilization with the flow's floorplan cell area of 837,367 um2,
7,138 scan flops on 8 chains), the scan shift through all chains on the
final netlist (1,267 shift cycles a clock), the four-state reset check, no
TopMetal2 on the GDS, and all 24 accumulator loops (worst +2.354 ns, bin
0 ``acc_re``). The SRAM clock lead, measured on the extracted layout
(``scripts/sram_lead.tcl``)::

    slow  0.630 to 0.777 ns     typ  0.446 to 0.536 ns     fast  0.341 to 0.397 ns
