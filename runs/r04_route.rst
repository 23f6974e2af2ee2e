r04: first routed layout and whole sign-off run
===============================================

The committed flow (72aae43) ran from the floorplan to GDS in 30 minutes on
8 threads: placement, the clock tree with the SRAM branches, global route,
detailed route and fill. ``signoff run signoff/ldv_top.toml`` then judged
the routed database and GDS in both modes at the three corners.

Flow figures
------------

Detailed routing converged to 0 violations in its third pass, and antenna
repair left 0 net and 0 pin violations. The router used 2,174,198 um of
wire (Metal2 690,009, Metal3 887,016, Metal4 381,911, Metal5 215,264 um), and
nothing on TopMetal1 or TopMetal2 but the supply straps. The SRAM clock pins
led the register mean by 0.76 to 0.85 ns at the slow corner (placement
estimates)::

    SRAM clock: u_capture.u_capture_sram0.u_macro, 7 repeaters and 1 delay cells, lead 0.772 ns (pin 1.624 ns, register mean 2.397 ns)
    SRAM clock: u_capture.u_capture_sram1.u_macro, 5 repeaters and 3 delay cells, lead 0.759 ns (pin 1.638 ns, register mean 2.397 ns)

Sign-off
--------

Passed: lock, design, bench, size, gatesim (synthesized and final netlists,
random and all-ones starts), equiv, rtl, crossings (699), placement, macros,
grid, routing (0 router violations), antenna, power (60.6 mW on the workload),
ir (0.088% with the supplies ideal over every TopMetal1 strap), drc (0
markers, 26 minutes), lvs, corners, parasitics, clocks, sdc, constrained,
exceptions and mutants. The gate-level workload run on the final netlist
printed ``FIGURE latency_cycles 35`` for all four starts, with every
estimate's latency checked against 35.

Misses::

    slack  setup/func/slow_1p08V_125C: -0.026953 ns, u_capture.read_select[1]$_SDFFE_PP0N_/Q to u_regs.response_data[18]$_SDFF_PP0_/D; 1 of 14618 endpoints
    slack  hold/func/slow_1p08V_125C: -0.065752 ns, u_log.record_low[39]$_SDFF_PP0_/Q to u_log.u_log_sram0.u_macro/A_DIN[39]; 24 of 14614 endpoints
    electrical  slew/func/slow_1p08V_125C: 15 pins over; worst _167284_/A2 3.151 ns (at most 2.507)
    electrical  capacitance/func/slow_1p08V_125C: u_capture.u_capture_sram0.u_macro/A_DOUT[21] 82.22 fF (at most 64)

Coverage failed to build in this run because the testbench was being
changed at the time (a Verilator compile error in the generated C++). It
passed on the committed testbench before and after.

Diagnosis
---------

The hold misses are all SRAM data inputs at the slow corner, where the
macro asks 0.8 to 0.9 ns of hold and the 0.8 ns clock lead pays most of it.
The flow's hold repair works on global-route estimates, which read those
paths about 0.07 ns better than the extracted wires. The slew misses are a
few single-load nets 730 um long behind an ``o21ai_1`` (a read multiplexer
that crosses the die), which the estimates put at 2.0 ns and extraction at
2.6 to 3.2 ns. The capacitance miss is one SRAM output pin whose read
flip-flop sits too far along the row.

Fix
---

The scripted ECO stage (``make -C flow eco``) repairs the routed database
again, with a hold margin of 0.15 ns and slew and capacitance margins of
30% and 20%, which cover the gap between estimate and extraction; setup
has 0.46 ns to spare in the flow's own view. Its first round with the
stock margins (0.05 ns) changed 10 cells and left the same hold misses, so
the margins went into ``flow/config.mk`` for the ECO variant. The result is
run r05.
