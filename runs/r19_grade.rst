r19: release 2.0 signed off
===========================

Run r19 closed the three items that run r18 left in ``signoff/pending``
for the 175 MHz grade: the clock slew of one register clock pin, and the
power and static drop, which had no workload at 5.714 ns. The grade was
built again from its clock tree in r18's clone, with its synthesis,
floorplan and placement unchanged, and signed off with ``--record`` and
then with ``--release``::

    SIGNOFF PASS ldv_top_175: 31 passed; not applicable: levels, faults, record
    SIGNOFF PASS ldv_top_175: 32 passed; not applicable: levels, faults

Every own check passed on its layout. ``signoff/pending`` is empty.

.. image:: r19_final.png

The picture is the grade's final layout, coloured by unit as in the
README. Its placement is r18's: only the clock tree, routing and ECO were
built again.

Clock slew: a leaf left whole
-----------------------------

r18's sign-off::

    fail slew/func/typ_1p20V_25C: 159.7 ps (at most 150), u_capture.sram_enable[0]$_SDFF_PP0_/CLK; 1 of 7192 pins over

Cause: the pin's leaf, ``clkbuf_5_2_0_clk_core_regs`` (``sg13g2_buf_16``),
spans 437 x 132 um and also drives ``clkload5``, a dummy load that the
tree builder hangs on a leaf to balance its delay. ``flow/clock_spread.tcl``
splits only leaves whose loads are all flip-flops, so it took
``clkload5`` for a logic load and left that leaf whole.

Fix (a70a41d): ``flow/clock_spread.tcl`` passes over ``clkload*`` cells
when it gathers a leaf's loads and leaves them on the leaf's own net. The
release flows do not use the script. The tree step now reports::

    clock leaves: 18 spread leaves split, 47 buffers

against 15 leaves and 37 buffers in r18. Sign-off reads 62.8 ps at the
typical corner, on ``u_log.log_stopped`` (r18 159.7 ps; release 1.2
94.7 ps).

Power and drop: a bench at the grade's clock
---------------------------------------------

The power check runs the workload at the SDC's period. The locked bench
fails at any ``clk_core`` period of 6.5 ns and under on release 1.2's
unchanged RTL (r16), so r18 ran it at its own 7.142 ns and power and drop
stayed open. The cause, read in this run from the bench and its logs at
5.714 ns: a write is raised at the first ``clk_reg`` edge at or after its
target cycle (16 x block + 1), and the port registers the request level
one ``clk_reg`` edge later. The core sees it up to two ``clk_reg`` periods
after the target, 11.2 cycles at 7.142 ns but 14.0 at 5.714 ns, and with
the synchronizer a write can be performed after its block has ended. A
setting is taken with the next block after the write, so the words after
it come a block later than the bench expects. The first write of each case
is also raised after its target, since the power-up core reset of 28
cycles has ended before the ``clk_reg`` edge that the host waits for.

Trials at 5.714 ns on the RTL, workload case, seed 1:

=====================================================  ============================================================
bench                                                  result
=====================================================  ============================================================
locked bench                                           ``BENCH FAIL cycle 66: write of block 0 (001) started late``
power-up core reset held 200 ns, targets unchanged     ``BENCH FAIL cycle 626: no vel_valid for block 36``, each
                                                       later word one block late (10 errors)
power-up core reset held 200 ns, targets ahead by 3    ``write of block 0 (001) started late`` (cycle 63)
power-up core reset held 228.6 ns, targets ahead by 3  ``BENCH PASS``, and in each of the 9 cases
=====================================================  ============================================================

The grade's bench, ``tb/ldv_tb_175.v``, is made by ``make eco1-source``
from release 1.2's bench and ``eco/bench_175.patch``, which gives the
reason in its header: each write's target moves ahead by ``write_lead``,
the cycles by which two ``clk_reg`` periods exceed 11.2 cycles (3 at
5.714 ns), and with a lead the power-up core reset lasts 228.6 ns (40
cycles). At 7.142 ns both vanish: the logs of the workload, host and
reset_both cases are those of the locked bench to the line. The locked
files are unchanged (``signoff lock``: LOCK PASS). ``eco/design_175.json``
now runs the grade's bench at 5.714 ns, and ``signoff/ldv_top_175.toml``
keeps the locked bench as an extra bench at its own 7.142 ns on the same
RTL (its nine runs pass in the coverage and mutant checks; the first
``+period_ns`` on the command line is the one the bench reads). ``make
test`` runs the grade's bench too (``make function-175``).

A trial of the power check with the grade's bench on r18's layout
(``--only power``) gave 75.151 mW and failed only on its pending row,
which was then removed.

The grade beside release 1.2
----------------------------

Sign-off figures, slow corner with extracted parasitics unless stated.

=====================================  ==============================  ==============================
figure                                 release 1.2 (r14, 7.142 ns)     grade (r19, 5.714 ns)
=====================================  ==============================  ==============================
setup, slow                            +0.184 ns, core reset to the    +0.301 ns, LOG0 ``A_DOUT[39]``
                                       log record gate                 to ``u_log.holding[39]``
hold, fast                             +0.115 ns (mode shift)          +0.083 ns (mode shift),
                                                                       ``rst_core_n`` to
                                                                       ``u_reset_sync_core.stage1``;
                                                                       +0.109 ns in func, into LOG0
                                                                       ``A_DIN[0]``
port skew                              0.279 ns                        0.331 ns (shift, slow)
clock slew at registers, typical       94.7 ps                         62.8 ps
clock latency, slow                    2.371 ns                        2.150 ns
power on the workload, typical         59.29 mW                        75.30 mW (clock 32.87,
                                                                       sequential 29.19)
static drop                            0.143%                          0.173% (2.08 mV)
placed cells                           57,118                          57,801
synthesized cells                      47,740                          47,740
cell area                              982,900 um2                     992,979 um2
utilization                            60.4%                           60.8%
wire length                            2,325,118 um                    2,244,236 um
DRC, LVS, antenna                      clean                           clean, router 0 violations
=====================================  ==============================  ==============================

The hold figure is lower than r18's +0.139 ns: the worst hold path is now
the input ``rst_core_n`` into the first reset synchronizer stage in mode
shift at the fast corner, whose clock arrival moved with the new tree
(the port's hold budget in shift is 0 ns; the port slack check through
the flow's SDC reads +0.083 ns too).
The power is on the workload case at 5.714 ns, from a run without cell
delays, so glitch power is left out (the sign-off's note).

Worst setup slack by the classes of r15 (``scripts/slack_classes.tcl``,
sign-off parasitics):

==================================  =================  =============  =============
class                               release 1.2 (r15)  grade (r18)    grade (r19)
==================================  =================  =============  =============
core reset into clock gate enables  -1.244             +0.615         +0.552
core reset into flip-flop data      not read           +1.821         +1.821
clock gate enables, all             -1.244             +0.615         +0.552
word counters                       -1.009             +0.603         +0.579
capture SRAM inputs                 -0.864             +2.384         +2.384
log SRAM inputs                     -0.639             +2.502         +2.518
SRAM reads                          +0.042 (CAP2)      +0.303 (LOG0)  +0.301 (LOG0)
bank accumulators                   -0.596             +0.592         +0.579
multiplier partial products         -0.544             +0.565         +0.507
twiddle registers                   -0.499             +0.592         +0.554
conditioner DC estimate             -0.510             +0.557         +0.520
output words                        -0.382             +0.496         +0.500
held request words (two periods)    +4.639             +6.681         +6.657
==================================  =================  =============  =============

The core reset tree (``scripts/reset_arrival.tcl``): the gate branch
reaches its 9 loads by 0.906 ns after the stage2 clock edge (budget
1.3 ns), the flip-flop branch its 1,456 loads by 2.290 ns (budget 2.0 ns,
missed by 0.29 ns, as in r18), with +0.552 ns behind the gate loads and
+1.821 ns behind the flip-flops.

Own checks
----------

``make own-checks-175`` passed: the floorplan and scan targets (starting
utilization 53.7%, 7,192 scan flip-flops on 8 chains), the scan shift
through every chain (1,274 cycles), the four-state reset, TopMetal2, the
latency (35 for each of 400 words in each of 9 workload runs, RTL and both
netlists, now at 5.714 ns), the SRAM nets (longest ``A_DOUT`` net
64.6 to 67.7 um), every SRAM input under 0.5 ns at the slow corner (worst
0.454 ns, CAP3 ``A_DIN[25]``), and the port slacks through the views. The
accumulator loops all meet one cycle, worst +1.151 ns (bin 9,
``acc_im``). SRAM clock lead and read setup slack, with the window the
SRAM paths allow, in ns:

======  ==============  ==================  ===================
corner  lead            windows             read setup slack
======  ==============  ==================  ===================
slow    0.778 to 0.932  0.507 to 3.595      0.301 (LOG0) to 0.418
typ     0.532 to 0.628  0.237 to 2.903      2.471 to 2.545
fast    0.390 to 0.459  0.179 to 1.775      3.691 to 3.734
======  ==============  ==================  ===================

The windows are each SRAM's own; every lead lies inside its window at
every corner. Port slacks through the hand-off SDC agree with those
through the flow's SDC within 1 ps at every corner in both modes; in mode
``func`` at the slow corner the worst are +0.709 ns on the inputs
(``adc_data[2]``) and +0.562 ns on the outputs (``vel_valid``).

The ECO
-------

On its own extraction before the repairs the routed grade read +0.30 ns
setup and -0.01 ns hold. It added 146 hold buffers, 42 SRAM input
buffers and 3 slew buffers, made no setup repair, and routed 771 nets
again (191 new, 580 changed)::

    worst slack max 0.30
    worst slack min 0.11
    WIRES: nets routed again 771

How it was run, and run time
----------------------------

In r18's clone (``/var/cache``, 8 threads), pulled to a70a41d: r18's
grade results from the clock tree on were moved aside and ``make
final-175 views-175 JOBS=8`` ran from 16:07. Placed timing and the clock
tree took 5 minutes, global routing 4, detailed routing 25 (0
violations), the ECO with its extractions 15, views 4: 53 minutes in all.
The views were committed (8f1f017), the pending rows removed (73e6c2a),
and the sign-off ran at 73e6c2a with ``--record`` (31 minutes at 12
threads, most of it in DRC). ``runs/signoff.csv`` was committed from it
(e97eaf3), its release rows unchanged, and ``--release`` ran at e97eaf3
(``--out build/signoff/release_175``, 20 minutes), with ``make
own-checks-175`` beside it.

Releases 1.1 and 1.2 were not built again: their databases are r18's,
whose inputs did not change. Their sign-off ran again on that build at
e97eaf3 with ``--record``, side by side at 7 threads each (29 and 30
minutes)::

    SIGNOFF PASS ldv_top: 30 passed; not applicable: frozen, levels, faults, record
    SIGNOFF PASS ldv_top_eco1: 31 passed; not applicable: levels, faults, record

and left ``runs/signoff.csv`` as it was: their rows are r18's (and r14's)
to the digit. Their own checks were not run again; r18 ran them on the
same layouts.

A CI rehearsal (``.ci/run``, empty HOME) on a fresh clone of 73e6c2a
passed in 13 minutes.

What was not checked
--------------------

- The grade was not built from an empty ``build/`` in this run: its
  synthesis, floorplan and placement are r18's (from an empty ``build/``
  at 829736a), whose inputs did not change after.
- The grade's function at 5.714 ns is judged by the grade's bench; the
  locked bench runs on the same RTL at 7.142 ns only, and only on the RTL
  (an extra bench counts for coverage and mutants, not for the netlist
  runs or at a release).
- The proof of mutant 91 ran at release 1.2's clock ratio only (r17).
- Power leaves glitches out, and the corner parasitics are the nominal
  extraction scaled by 1.12 and 0.88 (sign-off's notes).
