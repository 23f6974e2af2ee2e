r15: release 1.2 read at the grade's period
===========================================

Before the grade is built, we time the layout of release 1.2 at 5.714 ns
to see which paths fail and why. Nothing is built or changed by this run.

How it was run
--------------

Every figure below comes from one set of inputs: the final database of
release 1.2 from r14's build (``build/flow/results/ihp-sg13g2/ldv_top/eco1/6_final.odb``,
the layout that r14 signed off), the parasitics that r14's sign-off run
extracted from it (``build/signoff/ldv_top_eco1/parasitics/``, one SPEF per
corner), and the grade's functional SDC ``flow/ldv_top_175.func.sdc`` as
committed in cdfdca6. It is not a rebuild from a clean checkout. Each
corner had an OpenROAD session of its own, at 3 threads::

    ODB=.../eco1/6_final.odb SDC=flow/ldv_top_175.func.sdc \
    SPEF=.../parasitics/slow_1p08V_125C.spef TABLES=build/read \
    openroad -no_init -threads 3 -exit scripts/path_classes.tcl

``scripts/path_classes.tcl`` writes the tables marked as generated below,
and beside them ``worst.rst``, ``endpoints.txt``, ``clock_gates.txt`` and
``reset_gate_loads.txt``, which stay in ``build/read`` and are not
committed.
It sorts every failing endpoint into a class by its name, takes apart the
worst path of each class, walks the core reset's buffer tree and every
clock gate's subtree in the database, and times the design a second time
with the core reset's paths cut, in that session only, to tell which
endpoints fail on their own logic. It exits 1 when it cannot measure (seen
once with a missing SPEF: ``PATH CLASSES FAIL: cannot read
build/read/missing.spef``), never on a slack. ``scripts/sram_lead.tcl``
ran with the grade's SDC at each corner and ``scripts/acc_paths.tcl`` at
the slow corner. The same script also ran on release 1.1's final database
from the same build (r13's layout) with its own sign-off parasitics, as the
layout before the word counter ECO. ``scripts/liberty_figures.py`` printed
the Liberty figures that the plan's section on the grade uses.

Summary
-------

==========================================  ======================  ======================  ======================
figure (slow corner, mode func)             release 1.2, 7.142 ns   release 1.2, 5.714 ns   release 1.1, 5.714 ns
==========================================  ======================  ======================  ======================
worst setup slack                           +0.184 ns               -1.244 ns               -0.861 ns
total negative slack                        0                       -65.965 ns              -47.044 ns
endpoints that fail at 5.714 ns             272 (under 1.428 ns)    256                     208
pins over the data transition limit         not read                60 (0.857 ns)           7 (0.857 ns)
==========================================  ======================  ======================  ======================

At 7.142 ns, with the release SDC (``flow/ldv_top.func.sdc``), the same
inputs read +0.184 ns, as r14's sign-off did, and ``find_timing_paths
-slack_max 1.428`` gives 272 endpoints, and 16 of them
are the held response word ``u_regs.response_data[15:0]``, bounded there
by one ``clk_core`` period. Under the grade's SDC that bound is two
periods, and those 16 read +4.639 ns, so the 256 failing endpoints are
exactly the other 256. Every one of them is captured by ``clk_core``.

The worst path, as ``report_checks -format full_clock_expanded -fields
{fanout cap slew}`` prints it (fanout, cap, slew, delay, time), with the
clock buffers of both clock paths left out::

                       0.052    0.008    2.559 ^ u_reset_sync_core.stage2$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
         1    0.004    0.059    0.323    2.882 ^ u_reset_sync_core.stage2$_DFF_P_/Q (sg13g2_sdfrbpq_1)
         4    0.188    0.601    0.520    3.402 ^ fanout2585/X (sg13g2_buf_2)
         5    0.165    0.276    0.572    3.974 ^ fanout2584/X (sg13g2_buf_4)
         4    0.086    0.279    0.415    4.388 ^ fanout2569/X (sg13g2_buf_2)
         4    0.078    0.495    0.547    4.935 ^ fanout2557/X (sg13g2_buf_1)
         8    0.072    0.456    0.572    5.507 ^ fanout2556/X (sg13g2_buf_1)
         8    0.061    0.391    0.504    6.011 ^ fanout2555/X (sg13g2_buf_1)
         7    0.056    0.360    0.472    6.483 ^ fanout2554/X (sg13g2_buf_1)
         2    0.051    0.209    0.323    6.806 v _73662_/Y (sg13g2_nor2_2)
         4    0.044    0.297    0.346    7.152 ^ _73664_/Y (sg13g2_nand2_1)
         2    0.068    0.372    0.446    7.599 v _73673_/Y (sg13g2_nand2_2)
                       0.373    0.011    7.609 v u_log.u_record_gate.u_gate/GATE (sg13g2_slgcp_1)
                       0.036    0.003    6.891 ^ u_log.u_record_gate.u_gate/CLK (sg13g2_slgcp_1)
                               -0.210    6.681   clock uncertainty
                               -0.316    6.365   library setup time
                                        -1.244   slack (VIOLATED)

The stage2 flip-flop sits on the tree of the ungated registers, behind
nine delay buffers (``delaybuf_90_clk_core`` to ``delaybuf_98_clk_core``)
that line those registers up with the gated ones. The gate takes its clock
at a leaf of the main tree, 1.177 ns after the edge (6.891 - 5.714), ahead
of its own 108 registers. So the enable starts 1.382 ns late against the
gate, and then the reset spends 3.548 ns in seven buffers.

Failing endpoints by class
--------------------------

.. Generated by scripts/path_classes.tcl from 6_final.odb, ldv_top_175.func.sdc and slow_1p08V_125C.spef.

==================================  =========  ==============  ==========  ================================
class                               endpoints  from the reset  worst (ns)  still failing with the reset cut
==================================  =========  ==============  ==========  ================================
core reset into clock gate enables  38         38              -1.244      0
clock gate enables                  0          0               -           -
word counter bits                   32         20              -1.009      12, worst -1.009
capture SRAM enables                4          4               -0.864      0
log SRAM address                    8          8               -0.639      0
bank accumulator inputs             17         0               -0.596      17, worst -0.596
multiplier partial products         90         0               -0.544      90, worst -0.544
twiddle registers                   34         0               -0.499      34, worst -0.499
conditioner DC estimate             8          0               -0.510      8, worst -0.510
others                              25         6               -0.395      19, worst -0.382
==================================  =========  ==============  ==========  ================================

The worst endpoint of each class and its startpoint are in ``worst.rst``
and with each class below. "From the reset" counts the endpoints
whose worst path starts at ``u_reset_sync_core.stage2``. With the reset's
paths cut, 180 endpoints fail, and no clock gate enable is among them: the
gates' own enable logic meets 5.714 ns on this layout.

Each class's worst path, taken apart. Clocks are arrivals at the launching
register (late) and at the capturing register or gate (early). Buffers are
``buf`` and delay cells, logic is every other cell, and wire is the sum of
the pin-to-pin distances along the path:

.. Generated by scripts/path_classes.tcl from 6_final.odb, ldv_top_175.func.sdc and slow_1p08V_125C.spef.

==================================  ============  =============  ==========  ===============  =============  =========  ======================
class                               launch clock  capture clock  clock to Q  buffers (n, ns)  logic (n, ns)  wire (ns)  wire (um), longest hop
==================================  ============  =============  ==========  ===============  =============  =========  ======================
core reset into clock gate enables  2.559         1.177          0.323       7, 3.548         3, 1.104       0.075      905, 360
word counter bits                   2.532         2.365          0.499       2, 0.524         12, 5.137      0.062      1153, 161
capture SRAM enables                2.559         2.477          0.332       17, 4.423        5, 1.290       0.103      2382, 276
log SRAM address                    2.559         2.488          0.323       8, 3.894         6, 1.417       0.071      580, 139
bank accumulator inputs             2.415         2.186          0.310       5, 1.595         18, 3.720      0.042      762, 127
multiplier partial products         2.451         2.128          0.316       4, 1.975         17, 3.083      0.061      634, 242
twiddle registers                   2.560         2.300          0.529       3, 1.347         19, 3.594      0.058      556, 202
conditioner DC estimate             2.538         2.152          0.430       6, 1.353         19, 3.415      0.067      1650, 565
others                              2.559         2.211          0.332       10, 4.001        2, 0.855       0.095      1256, 257
==================================  ============  =============  ==========  ===============  =============  =========  ======================

The cause of each class, from these paths and their reports:

- **Core reset into clock gate enables** (worst ``u_log.u_record_gate``):
  two causes that add. The gate's clock arrives ahead of the reset's
  register, at 1.177 ns against 2.559 ns for ``stage2`` (1.382 ns lost),
  and the reset's fanout tree takes seven buffers (``buf_2``, ``buf_4``,
  ``buf_2`` and four ``buf_1``, 3.548 ns) before three gates of the
  enable (1.104 ns). The next ones are the window's front gate (-0.897),
  the log address gate (-0.869), the register gates (-0.70 to -0.11) and
  the bank's stream gates (-0.67 to -0.28). All 38 pass with the reset cut.
- **Word counter bits** (worst ``u_output.stat_measured_count[15]`` from
  ``u_output.transport_second[21]``): logic depth. Twelve gates take
  5.137 ns, 0.43 ns each, because the ECO's cones came from a synthesis
  for 7.142 ns and drive with ``nor2_1`` and ``inv_1`` at slews of 0.4 to
  0.55 ns. The upper bits fail worst (13 to 15 of the predicted count,
  15 of the measured, 14 and 15 of the dropout count). 20 of the 32
  start at the reset, whose latest load is an ECO cone (``eco1_cone_14``,
  4.327 ns after the stage2 edge).
- **Capture SRAM enables** (worst ``u_capture.sram_enable[2]``): the
  reset's fanout (seven tree buffers, 2.198 ns to ``fanout2514``) and
  wire. The enable is decoded near the middle of the die (x about
  1,500 um) and carried to its register in front of CAP2's pins, in the
  south-west corner, through eight ``buf_4`` repeaters (``wire387`` to
  ``wire380``, 1.545 ns). The path measures 2,382 um from pin to pin.
- **Log SRAM address** (worst ``u_log.sram_address[2]``): the reset's
  fanout. It shares the record gate's branch (``fanout2554``, then
  ``_73662_`` to ``_73673_``), 3.894 ns in eight buffers.
- **Bank accumulator inputs** (worst ``u_bank.gen_bin[2].u_bin.acc_re[21]``
  from ``restart_add``): the restart flag's fanout and the carry chain.
  ``restart_add`` selects 44 feedback bits through five buffer levels of
  ``buf_1`` and ``buf_2`` (1.595 ns), then the 22-bit add takes 18 levels
  (3.720 ns), and the capture clock is 0.229 ns ahead of the launch. The
  accumulator-to-itself loops are not in this class: they keep +0.717 ns
  (bin 10, ``acc_re``, ``scripts/acc_paths.tcl``).
- **Multiplier partial products** ``high_*`` and ``low_*`` (worst
  ``u_bank.gen_bin[1].u_bin.high_im[14]`` from
  ``u_bank.gen_group[0].difference[4]``): the broadcast fanout of the
  window difference, four buffer levels (``buf_2`` and three ``buf_1``,
  1.975 ns), and 17 levels of the 11 x 4 product (3.083 ns), with the
  capture clock 0.323 ns ahead.
- **Twiddle registers** (worst ``u_bank.gen_bin[11].u_bin.u_twiddle.cosine[3]``
  from ``u_bank.gen_group[2].restart``): logic depth, 19 levels of phase
  add and table (3.594 ns), after the restart flag's fanout (0.529 ns
  from clock to output into 0.048 pF, then three buffers, 1.347 ns).
- **Conditioner DC estimate** (worst ``u_conditioner.dc[18]`` from
  ``u_input.smp_first``): logic depth, 19 levels (3.415 ns) for the two
  chained adds of the update, and wire. The first-sample flag is placed
  at x = 1,514 um, in the middle of the die, and reaches the conditioner
  at the west end (x about 300 um) through two ``buf_8`` repeaters and a
  fanout buffer, with hops of up to 565 um. The capture clock is 0.386 ns
  ahead.
- **Others**: the reset into ``u_output.all_full[2:1]``,
  ``u_log.read_select[1:0]``, ``u_log.sram_enable`` and ``u_log.read_busy``
  (6 endpoints, worst -0.395, reset fanout); and logic depth in the length
  pulse count ``u_output.word_down[14:0]`` and ``word_hold[11:10]`` from
  ``u_output.pending[1]`` (about 20 levels, worst -0.382),
  ``u_velocity.partial[74]`` (-0.096) and ``u_velocity.low_sum[46]``
  (-0.071).

So the core reset's distribution decides four of the five worst
endpoints (the other is a counter bit), and 76 endpoints fail only through
it. The bank's classes and the counters fail on their own logic, where a
synthesis for 7.142 ns with small drivers on broadcast and restart nets
leaves 0.2 to 1.0 ns to find.

The core reset tree
-------------------

.. Generated by scripts/path_classes.tcl from 6_final.odb, ldv_top_175.func.sdc and slow_1p08V_125C.spef.

===================================================  =================================================================================
figure                                               value
===================================================  =================================================================================
stage2 clock arrival (late)                          2.559 ns
tree cells                                           5 kinds: 280 buf_1, 8 buf_2, 4 buf_4, 11 buf_8, 2 inv_16
tree levels, largest fanout                          10, 8
loads (first cell that is not a buffer or inverter)  1607
loads in clock gate enable cones                     58, reset 1.974 to 4.103 ns after the stage2 clock edge, behind 4 to 10 buffers
latest of them                                       _80026_/A
reset needed there by                                1.884 ns after the stage2 clock edge (_78693_/B), median 4.192 ns
loads in flip-flop data logic                        1549, reset 1.286 to 4.327 ns after the stage2 clock edge, behind 2 to 10 buffers
latest of them                                       eco1_cone_14/C
reset needed there by                                3.256 ns after the stage2 clock edge (eco1_cone_35/A), median 4.628 ns
loads that are cells of the release 1.2 ECO          11
timing endpoints behind the reset                    1755 flip-flop D pins, 85 clock gate enables
===================================================  =================================================================================

The reset reaches the D logic of 1,755 flip-flops and the enables of 85
of the 91 ``clk_core`` clock gates, behind which sit 6,961 registers. The
other 5,437 of the 7,192 flip-flops have no core reset in their D logic
(datapath registers, and the ``clk_reg`` domain). Its 1,607 loads hang on
a tree that the repair steps built for fanout and slew alone: 305 cells,
280 of them ``buf_1``, up to ten deep, with no branch of its own for the
gate enables. Two ``inv_16`` in it carry the inverted reset on to its own
buffers. A load counts as a gate enable load when a clock gate's enable
lies in its fanout. There are 58, and behind them the enable logic has
fanouts of its own: ``_78693_`` feeds 20 gate enables (the bank's stream
gates among them) through three more buffers.

"Needed by" is the latest arrival that each load allows, its arrival plus
its slack, so it counts everything behind the load. The gate enable loads
need the reset by 1.884 ns after the stage2 edge at the tightest, which
leaves 1.56 ns after stage2's own clock-to-output. The flip-flop loads
need it by 3.256 ns at the tightest and 4.628 ns at the median. The list
of gate enable loads is ``reset_gate_loads.txt`` in ``build/read``.

On release 1.1, read the same way, the tree had 1,596 loads and the
record gate's load ``_73662_/A`` got the reset 3.669 ns after the stage2
edge and needed it by 2.808 ns (-0.861 ns). The ECO of release 1.2 took
the reset for its counters from the nearest nets of the tree (11 loads,
``eco1_cone_*``). On the branch to the record gate, the buffers' nets
now carry up to 0.016 pF more and ``fanout2554`` drives one load more, so
that load gets the reset at 3.927 ns, 0.258 ns later. It also needs it by
2.684 ns, since the cone behind it drives more and takes 0.124 ns longer.
Together that is the 0.383 ns between -0.861 and -1.244 ns.

Clock gates
-----------

.. Generated by scripts/path_classes.tcl from 6_final.odb, ldv_top_175.func.sdc and slow_1p08V_125C.spef.

============================================================  ==================================
figure                                                        value
============================================================  ==================================
clk_core clock gates                                          91
registers behind them                                         6961
gate CLK arrival                                              1.189 to 2.570 ns
clk_core register mean                                        2.371 ns
gate CLK ahead of its own registers                           0.163 to 1.237 ns, median 0.641
flip-flop CLK arrival (early)                                 2.018 to 2.518 ns, 7125 flip-flops
stage2 clock (late) after the earliest flip-flop CLK (early)  0.542 ns
stage2 clock (late) after gate CLK (early)                    0.234 to 1.483 ns, median 0.790
============================================================  ==================================

Gate and register arrivals in the fifth row are both late ones. A gate
with many registers sits furthest ahead of them: ``u_log.u_holding_gate``
(128 registers) by 1.237 ns, ``u_capture.u_delay_gate`` (1,024) by 1.119
ns, ``u_log.u_record_gate`` (108) by 1.114 ns and
``u_window.u_gate_front`` (658) by 0.910 ns. Against the stage2 clock
(late) their CLK (early) is 1.483, 1.433, 1.382 and 1.293 ns ahead, and
that is what a setup check from the reset into their enables loses. A
flip-flop's clock (early) runs at most 0.542 ns ahead of it. The list per
gate is
``clock_gates.txt`` in ``build/read``.

The held word crossing
----------------------

Under the two-period bound of the grade's SDC (11.428 ns)::

    READ: held word crossing u_host_port.request_address[6]/Q to u_regs.response_data[13]/D, 6.333 ns from the launch clock pin, slack 4.639 ns

The path runs through 14 cells of the read multiplexer, 10 of them added
by the release 1.2 ECO. Under one period it would read -1.08 ns. The bound
rests on the handshake, which this run does not check.

SRAM clock lead
---------------

``scripts/sram_lead.tcl`` with the grade's SDC. Each window is the one all
six SRAMs share:

=======  ================  =========================  ============================  ==========================================
corner   built lead (ns)   window at 5.714 ns (ns)    bound by                      least room, SRAM
=======  ================  =========================  ============================  ==========================================
slow     0.635 to 0.783    0.611 to 2.915             read setup, input setup       0.042 ns read setup, CAP2 (``A_DOUT[8]``)
typical  0.443 to 0.539    0.338 to 2.870             input hold, read hold         0.174 ns input hold, CAP0
fast     0.334 to 0.402    0.231 to 1.737             input hold, read hold         0.151 ns input hold, CAP2
=======  ================  =========================  ============================  ==========================================

The read setup slack of each SRAM at the slow corner::

    slack slow u_capture.u_capture_sram0.u_macro     read setup 0.128 ns (A_DOUT[8])
    slack slow u_capture.u_capture_sram1.u_macro     read setup 0.116 ns (A_DOUT[7])
    slack slow u_capture.u_capture_sram2.u_macro     read setup 0.042 ns (A_DOUT[8])
    slack slow u_capture.u_capture_sram3.u_macro     read setup 0.131 ns (A_DOUT[8])
    slack slow u_log.u_log_sram0.u_macro             read setup 0.232 ns (A_DOUT[9])
    slack slow u_log.u_log_sram1.u_macro             read setup 0.171 ns (A_DOUT[49])

and 2.305 to 2.438 ns at the typical corner, 3.565 to 3.680 ns at the
fast. At the slow corner the read setup now bounds the lead from below in
all six SRAMs (0.551 to 0.611 ns), above the input hold (0.408 to 0.546
ns). The read path sees less than the lead that the script gives, which
counts from the register mean. On CAP2 the read flip-flops' clock, through
their own gate (``u_capture.gen_read[2].u_read_gate``), arrives early at
2.131 ns, 0.240 ns before the mean of 2.371 ns (about half of it from a
shorter branch and half from the early derate), and the SRAM's own clock
arrives late at 1.823 ns, 0.087 ns after its midpoint.

Ports and transitions
---------------------

The west inputs read +0.974 ns (``adc_data[4]`` to ``u_input.smp_x[4]``)
and the east outputs +0.595 ns (``u_output.len_dir`` to ``len_dir``). At
the grade's limit of 0.857 ns, 60 pins read over, worst 1.001 ns::

    u_output.stat_predicted_count[5]$_SDFFE_PP0P_/D    0.857    1.001   -0.144 (VIOLATED)
    eco1_cone_219/Y                         0.857    1.001   -0.144 (VIOLATED)

All but 16 of the 60 are pins of the counter ECO's cones or its
registers. Release 1.1 has 7 pins over, worst 0.902 ns.

Not read
--------

- Only the slow corner in mode ``func`` was timed for setup, apart from
  the SRAM lead at each corner. Hold, mode ``shift``, the typical and fast
  corners for the other paths, and the clock slews were not read.
- The figures rest on r14's build, not on a rebuild of release 1.2 from a
  clean checkout.
- The cut of the reset's paths is a question asked of the timer, not a
  constraint: the reset is a single-cycle path and stays one.
- The classes come from endpoint names. Only each class's worst path was
  taken apart. The others in a class were seen only through their slack
  and startpoint (``endpoints.txt`` in ``build/read``).
- Wire lengths are pin-to-pin Manhattan distances from the database, not
  routed lengths.
