r01: first placement of the full design
=======================================

The full RTL at ``BIN_COUNT`` 12 went through ORFS synthesis, our floorplan,
scan replacement, power grid, global placement with the chains stitched,
repair_design and detailed placement, on a 2,160 x 1,080 um die (commit
e880c83, ``make -C flow place DIE_WIDTH=2160`` and then ORFS to
``3_place.odb``, 8 threads). The run took about 13 minutes.

.. image:: r01_place.png
   :width: 800

The picture colours the registers by unit (bank red, capture blue, window
green, peak orange, velocity purple, log cyan). Gates that lost their unit
name in flat synthesis are grey. The SRAMs are the dark boxes.

Counts
------

Synthesis gave 96,312 cells, 49,017 of them ABC buffers that the floorplan
removes. The floorplan database held 55,269 instances (1,152,050 um2 with
the SRAMs, 51% utilization), of which about 7,900 are tie cells, one for the
reset pin of every scan flip-flop. Detailed placement ended at 58,964
instances and 56.7% utilization.

Timing
------

Straight after repair_design the worst path was the synchronized core reset
into the clock-gate enables, through a tree of the smallest buffers::

    u_reset_sync_core.stage2$_DFF_P_/Q (sg13g2_sdfrbpq_1)   0.409
    fanout10271/X (sg13g2_buf_1)   slew 1.751   1.596
    ...
    u_bank.gen_bin[3].u_bin.u_gate_stream.u_gate/GATE   12.702
    slack (VIOLATED)   -6.165

A trial ``repair_timing -setup`` on that database (outside the flow,
estimated parasitics) sized the tree up and met every path::

    final |  8 buffers removed, 9 inserted, 37 resized | WNS 0.018 | TNS 0.0

The worst paths after it are the register port read multiplexer
(``u_regs.response_data``, +0.02 ns) and the upper half of the bank's
two-stage multiply (``u_bank.gen_bin[0].u_bin.high_re``, +0.03 ns). Every
bin's accumulator loop had margin. Hold (-0.67 ns with ideal clocks) was not
repaired, since that comes after the clock tree.

Findings and next steps
-----------------------

* The tie cells are a seventh of the instance count. The next run shares
  each tie between up to eight flip-flops, the kit's fanout limit.
* The die was sized for the 16-bin trial netlist. The next run sizes it for
  53% with the tie cells shared.
* The placer's routing estimate showed 13.9% of tiles over capacity at
  global placement. Global routing has not been run yet.

Not run: clock tree, global and detailed routing, DRC, LVS.
