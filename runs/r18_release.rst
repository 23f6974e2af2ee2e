r18: release 2.0, the three designs from an empty build
=======================================================

Run r18 built releases 1.1 and 1.2 and the 175 MHz grade in one fresh clone
beside the lock, with an empty ``build/``, and signed off all three with
``make signoff`` (``--record``). Releases 1.1 and 1.2 ended in SIGNOFF PASS
with the figures of r13 and r14 to the digit. The grade meets setup and
hold at 5.714 ns, DRC, LVS, equivalence and its frozen pins, but it is not
signed off: one clock pin is 9.7 ps over the clock slew limit, and its
power and drop cannot be measured at 175 MHz with the locked testbench.
Those three items stand in ``signoff/pending``.

.. image:: r18_final.png

The picture is the grade's final layout, coloured by unit as in the
README, with the 332 reset tree buffers, the 151 clock gate copies and the
37 leaf buffers in black.

How it was run
--------------

A fresh clone of 53b3d8d (the commit that copies in the lock) beside the
lock, with an empty ``build/``, ran ``make final views eco1 views-eco1
JOBS=8`` from 10:49: releases 1.1 and 1.2 from synthesis to their views,
while the grade's flow was written in the main checkout. The clone was
pulled as the grade's commits landed. Each pull came before the stage
whose inputs it changed: 6500c56 (a grade's SDC named through
``LDV_FLOW_SDC`` in ``flow/cts_post.tcl``, the ECO's slew limit through
``ECO_SLEW_LIMIT``, both defaulting to the release values) at 10:55,
before release 1.1's clock tree (10:57) and ECO (11:38), and 643a38d (the
ECO recipe shared with the grade, same commands) at 11:06. Release 1.1's
synthesis, floorplan and placement ran at 53b3d8d, whose inputs to them
did not change after. Release 1.2's synthesis and ECO ran from 12:17 at
d82b96b, with none of their inputs changed after.

The grade (``make final-175 views-175 JOBS=8``) started at 11:41 at
829736a, side by side with the releases. Its clock tree was found to
leave a leaf of seven registers 1,200 um wide in run r16's sign-off
trial, so at 12:50 the clone was pulled to 9c853cb (``clock_spread.tcl``),
the grade's results from the clock tree on were deleted, and the grade ran
again from the clock tree. Its synthesis, floorplan and placement inputs
did not change after 829736a.

The sign-off runs and the own checks ran at ``make signoff JOBS=5`` on
3732180, with the grade's views just committed. ``signoff/pending`` and
``runs/signoff.csv`` were committed after it (91de599), and the grade's
sign-off ran again with the pending list in place (``--out
build/signoff/ldv_top_175_open``), which gave its final verdict.

Verdicts
--------

::

    SIGNOFF PASS ldv_top: 30 passed; not applicable: frozen, levels, faults, record
    SIGNOFF PASS ldv_top_eco1: 31 passed; not applicable: levels, faults, record
    SIGNOFF FAIL ldv_top_175 (not signed off): 28 passed; failed: power, ir, clocks; not applicable: levels, faults, record
    SIGNOFF OPEN ldv_top_175 (not signed off): 28 passed; open: power, ir, clocks; not applicable: levels, faults, record

The grade's failures::

    FAIL  clocks       14 of 16 items passed
            fail slew/func/typ_1p20V_25C: 159.7 ps (at most 150), u_capture.sram_enable[0]$_SDFF_PP0_/CLK; 1 of 7192 pins over
    FAIL  power        3 of 4 items passed
            fail period/clk_core: the workload case=workload runs clk_core at 7.142 ns, and the mode func signs it off at 5.714 ns
    ERROR ir           0 of 1 items passed
            error run: the workload's power is not known

Releases 1.1 and 1.2 rebuilt exactly: their rows of ``runs/signoff.csv``
are unchanged from r14 (setup +0.567 and +0.184 ns, hold +0.117 and
+0.115 ns, 56,573 and 57,118 placed cells), and their committed views
passed ``rebuilt``. ``signoff run signoff/ldv_top_eco1.toml --release``
on the same build (``--out build/signoff/release_eco1``) ended in
``SIGNOFF PASS ldv_top_eco1: 32 passed; not applicable: levels, faults``.

The grade beside release 1.2
----------------------------

Sign-off figures, slow corner with extracted parasitics unless stated.

=====================================  ==============================  ==============================
figure                                 release 1.2 (7.142 ns)          grade (5.714 ns)
=====================================  ==============================  ==============================
setup, slow                            +0.184 ns, core reset to the    +0.303 ns, LOG0 read to
                                       log record gate                 ``u_log.holding[39]``
hold, fast                             +0.115 ns (mode shift)          +0.139 ns (mode shift), into
                                                                       LOG0 ``A_DIN``
port skew                              0.279 ns                        0.329 ns
clock slew at registers, typical       94.7 ps                         159.7 ps (limit 150), one pin
clock latency, slow                    2.371 ns                        2.151 ns
placed cells                           57,118                          57,773
synthesized cells                      47,740                          47,740
cell area                              982,900 um2                     992,508 um2
utilization                            60.4%                           60.8%
wire length                            2,325,118 um                    2,243,333 um
power on the workload, typical         59.29 mW                        not measured (pending);
                                                                       about 74 mW, an estimate
static drop                            0.143%                          not measured (pending);
                                                                       about 0.18%, an estimate
DRC, LVS, antenna                      clean                           clean
=====================================  ==============================  ==============================

The estimates scale release 1.2's dynamic power by the clock (1.25) and
its drop with it; they rest on no activity of the grade.

Worst setup slack by the classes of r15 (``scripts/slack_classes.tcl``,
sign-off parasitics), beside what r15 read on release 1.2 at 5.714 ns:

==================================  =================  =============
class                               release 1.2 (r15)  grade (r18)
==================================  =================  =============
core reset into clock gate enables  -1.244             +0.615
core reset into flip-flop data      not read           +1.821
clock gate enables, all             -1.244             +0.615
word counters                       -1.009             +0.603
capture SRAM inputs                 -0.864             +2.384
log SRAM inputs                     -0.639             +2.502
SRAM reads                          +0.042 (CAP2)      +0.303 (LOG0)
bank accumulators                   -0.596             +0.592
multiplier partial products         -0.544             +0.565
twiddle registers                   -0.499             +0.592
conditioner DC estimate             -0.510             +0.557
output words                        -0.382             +0.496
held request words (two periods)    +4.639             +6.681
==================================  =================  =============

The core reset tree (``scripts/reset_arrival.tcl``): the gate branch
reaches its 9 loads by 0.910 ns after the stage2 clock edge (budget
1.3 ns), the flip-flop branch its 1,456 loads by 2.310 ns (budget 2.0 ns,
so the plan's budget is missed by 0.31 ns). The paths behind the loads
still keep +0.615 ns into the gate enables and +1.821 ns into flip-flop
data, so the tree leaves that much for a late load.

Own checks
----------

Every own check of ``make signoff`` passed on all three layouts. On the
grade: the floorplan and scan targets (starting utilization 53.7%, 7,192
scan flip-flops on 8 chains of 1,018, 1,017 and 67 on ``clk_reg``), the
scan shift through every chain (1,274 cycles), the four-state reset,
TopMetal2, the latency (35 for each of 400 words in each of 9 workload
runs, RTL and both netlists), the SRAM nets (longest ``A_DOUT`` net
63 to 68 um), and every SRAM input under 0.5 ns at the slow corner at
5.714 ns. The accumulator loops all meet one cycle at 5.714 ns, worst
+1.143 ns (bin 9, ``acc_im``). SRAM clock lead and read setup slack, with
the window the SRAM paths allow, in ns:

======  ==============  ==================  ===================
corner  lead            window              read setup slack
======  ==============  ==================  ===================
slow    0.777 to 0.927  0.511 to 3.553      0.303 (LOG0) to 0.414
typ     0.534 to 0.629  0.232 to 2.906      2.474 to 2.545
fast    0.392 to 0.463  0.175 to 1.777      3.695 to 3.735
======  ==============  ==================  ===================

The windows are each SRAM's own; the lead of every SRAM lies inside its
window at every corner. Port slacks through the grade's hand-off SDC
agree with those through the flow's SDC within 3 ps at every corner in
both modes; the worst in mode ``func`` at the slow corner are +0.707 ns on
the inputs and +0.562 ns on the outputs (``vel_valid``).

The ECO
-------

On its own extraction before the repairs the routed grade read +0.30 ns
setup and 0.00 ns hold. It added 129 hold buffers, 39 SRAM input buffers
and 3 slew buffers, made no setup repair, and routed 739 nets again
(171 new, 568 changed)::

    worst slack max 0.30
    worst slack min 0.14
    WIRES: nets routed again 739

Run time
--------

At 8 threads, side by side with the releases: synthesis to detailed
placement 13 minutes, clock tree 6, global routing 5, detailed routing 27,
ECO with its extractions 22, views 5: about 78 minutes from an empty
``build/`` to the grade's views. The three sign-off runs side by side at 5
threads each took about 40 minutes, most of it in DRC.

What was not checked
--------------------

- The grade's power and static drop at 175 MHz, for want of a workload at
  5.714 ns (pending).
- The main bench never runs at the grade's clock ratio (clk_reg is 7.0
  clk_core periods there, 5.6 in the bench); ``formal/handshake.sby``
  covers the held words at ratios 5 to 8, and the proof of mutant 91 was
  run at 5.6 only (r17).
- ``signoff run signoff/ldv_top_175.toml --release`` was not run: with
  items open it cannot pass. Nor was ``--release`` run on release 1.1 in
  r18.
