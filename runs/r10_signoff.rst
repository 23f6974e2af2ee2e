r10: signed off
===============

``make signoff`` (8 threads) in the clean checkout of r09, updated to
3b9eaa5. Make found synthesis to routing up to date, since no input of
those stages changed after cb615fa, so it ran again the ECO (54ab915's
script, unchanged in 3b9eaa5), the final report and GDS, the whole
sign-off run and the own checks.

What the ECO did
----------------

Against the extracted layout at the sign-off's corner scales, the ECO
buffered 8 SRAM outputs over 54 fF at their pins, 12 nets over the slew
margins (2.2 ns, and 0.5 ns on SRAM inputs; 8 of the 15 pins were SRAM
inputs), repaired setup by sizing and hold with 0.15 ns of margin, and
routed every signal net again (router: 0 violations). It wrote the database
before its own last extraction, which then read::

    worst slack max 0.60
    worst slack min 0.08
    tns max 0.00

and no slew or capacitance miss.

.. image:: r10_final.png
   :width: 800

The sign-off run
----------------

The tool's lines::

    PASS  design       14 of 14      PASS  bench        13 of 13
    PASS  structure     7 of 7       PASS  size          2 of 2
    PASS  placement     3 of 3       PASS  antenna       1 of 1
    PASS  equiv         6 of 6       PASS  grid          7 of 7
    PASS  crossings     7 of 7       PASS  parasitics    3 of 3
    PASS  electrical   19 of 19      PASS  coverage      3 of 3
    PASS  corners      12 of 12      PASS  slack        30 of 30
    PASS  macros       11 of 11      PASS  constrained  19 of 19
    PASS  clocks       16 of 16      PASS  sdc          21 of 21
    PASS  exceptions    3 of 3       PASS  routing       6 of 6
    PASS  power         4 of 4       PASS  mutants       2 of 2
    PASS  rtl           7 of 7       PASS  gatesim      18 of 18
    PASS  lvs          11 of 11      PASS  ir            2 of 2
    PASS  drc           3 of 3       PASS  goals         3 of 3
    N/A   lock (no ../shared/lock beside this checkout), frozen, rebuilt,
          levels, faults, record (16 figures written to runs/signoff.csv)
    SIGNOFF PASS ldv_top: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

Notes it printed: LVS and DRC take the SRAMs as black boxes; density was
not checked; the equivalence check compares with ``scan_en`` = 0, and 3 of
22,789 compare points (``u_zero_cross.crossing_count[5:3]``) rest on 20,000
random cycles, not a proof; power leaves glitches out; mutants 91 and 100
survive (see the README).

Worst paths by class (sign-off, extracted)::

    setup func slow   u_input.smp_first -> u_conditioner.dc[18]                     +0.598
    setup func slow   u_output.pending[1] -> u_output.word_down[0]                  +0.634
    setup func slow   u_bank.gen_group[0].difference[3] -> gen_bin[1].high_re[11]   +0.648
    port crossing     u_host_port.request_address -> u_regs.response_data           over +1.9 (max_delay 7.142)
    hold  func fast   u_bank.first_bin[3] -> u_bank.gen_group[1].band[3]            +0.083
    hold  func slow   +0.212,  typ +0.174
    setup shift slow  scan_en -> scan_out[7]                                        +8.525

Figures: setup +0.598 ns, hold +0.083 ns, clock slew 114.1 ps (typical),
clock latency 2.226 ns, port skew 0.409 ns, power 60.69 mW, static drop
0.124% (1.49 mV), 56,165 placed cells, cell area 976,387 um2 (with the
SRAMs 1,360,702 um2), wire length 2,214,519 um, 361,181 vias, DRC 0
markers, router 0 markers, LVS clean.

Routing density of the final layout (red dense, green sparse, SRAMs
blocked); no region overflowed in global routing:

.. image:: r10_congestion.png
   :width: 600

Own checks
----------

All passed, and ``make signoff`` exited 0:

- floorplan and scan targets: die 2,160 x 1,080 um (aspect 2.000), 53.9%
  starting utilization with the flow's floorplan cell area of 837,367 um2,
  SRAMs in their corners and orientations, no cell in the halos and
  channels, 143 signal ports on their edges and layers, 7,138 scan flops on
  8 chains, supplies connected;
- scan shift through all 8 chains on the final netlist: 1,267 shift cycles
  a clock, no bit lost or inverted;
- four-state reset check on the final netlist: no control output unknown;
- TopMetal2 on the GDS: no shape, 0 TM2.bR pairs;
- accumulator loops, slow corner, sign-off parasitics: all 24 met, worst
  +2.388 ns (bin 0 ``acc_re``);
- SRAM clock lead against the register mean, sign-off parasitics::

      slow  0.628 to 0.774 ns    typ  0.443 to 0.532 ns    fast  0.338 to 0.393 ns

  The plan asked for about 0.8 ns at the slow corner; the built lead is
  0.03 to 0.17 ns short of that with extracted clock wires. Setup and hold
  at the SRAM pins are met at every corner with it.

Antenna, stricter deck
----------------------

The kit's antenna deck counts a driver that only a higher metal joins, so
it passes most of the long nets into the SRAMs whose abstracts carry no
antenna values. A copy of the deck that gives no diode credit to such a
driver was run by hand on this GDS (not part of ``make signoff``). It
found one net, with two gates near (549, 428) um, at a cumulative ratio of
200.07 against the rule's 200, and nothing else. That margin is 0.04%, and
it is listed in the README.
