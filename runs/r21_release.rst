r21: releases 1.3 and 2.1, the conditioner mended
=================================================

A sample with ``e(n) = -512`` exactly (``x = -128`` while ``dc >>> 8`` is
0, the ADC's most negative code on a clipped negative peak) gave
``y = -512``, one below the specified range of [-511, +511]
(``doc/plan.rst``, Conditioner). In ``rtl/ldv_conditioner.v`` the
saturation test ``too_low = error[11] & (error[10:9] != 2'b11)`` is true
only below -512, so ``y`` took ``error[9:0]``. The window and the bank then
carried -512, which moves ``F``, ``m0`` and the velocity of every block
whose window holds such a sample, and the energy path formed ``|y|`` in
nine bits (``~y[8:0] + 1``), which gives 0 for -512, so ``E`` fell 511
short for each such sample. The DC filter uses ``e`` and was right. Every
release up to 1.2 and 2.0 carries it.

Fix (396b371): ``too_low`` also holds where ``error[10:9]`` is ``2'b11``
and ``error[8:0]`` is 0. The other saturations to a symmetric range were
read for the same fault: the pending length count already maps a sum of
-32,768 to -32,767 (``ldv_output.v``, ``saturated``), the velocity
saturates its magnitude to 524,287 before the sign is applied
(``ldv_velocity.v``), the interpolation fraction is a 7-bit magnitude with
a sign, and the peak scan's lowest-index rule keeps the lower neighbour
below the peak, so the fraction never reaches -128. The bank's ``|re|`` and
``|im|`` are formed in 21 bits, which holds because the largest windowed
sum is 64 x 511 x 63 = 2,060,352, under 2^21.

The test
--------

``tests/gen_cases.py`` has a new case, ``clip`` (d8014f1), made by the
model: 784 samples in 49 blocks, FIRST_BIN 2, TOLERANCE 4095. A tone of
amplitude 131 at 10.6 bins is driven to -128 at its negative peaks while
``dc >>> 8`` is 0, built sample by sample against the model's DC filter,
so that 33 samples of the measured blocks (35 in their windows) give
``e = -512``. Then OPEN_THRESHOLD is written to 8104 and a pattern that
alternates between ``e = -512`` and ``e = +510`` gives ``E = 8168``,
which the miss reads as 4080. The generator asserts both conditions.
Every design file runs it, on the RTL and on the netlists.

On the RTL with the old saturation the bench fails on 6 of the 33 words
and on 33 of its 128 reads (log words 1 to 3); the bench stops at 10
errors::

    BENCH FAIL cycle 354: block 19 vel_word 07200ad3, expected 07200ad4
    BENCH FAIL cycle 610: block 35 vel_word 27200ad9, expected 27200ada
    BENCH FAIL cycle 642: block 37 vel_word 2b200acd, expected 2b200acc
    BENCH FAIL cycle 658: block 38 vel_word 2d200adb, expected 2d200ada
    BENCH FAIL cycle 770: block 45 vel_word 3a800000, expected 3b800000
    BENCH FAIL cycle 802: block 47 vel_word 3e800000, expected 3f800000
    BENCH FAIL 11814337500: read of 80d gave 07200ad3, expected 07200ad4

On the mended RTL, at 7.142 ns and at 5.714 ns (the grade's bench)::

    case clip: 784 samples, 7 writes, 33 words, 128 reads
    counters of case clip: measured 21, predicted 4, dropout 8 of 33 words in run 1, over 0 FIRST_BIN restarts
    BENCH PASS

None of the nine earlier runs fails on the old saturation. The velocity
half of the case rests on the tone chosen: each ``e = -512`` sample moves
the magnitudes by about one part in 10,000, so only 4 of the 21 measured
words change, and the generator cannot assert that they do, since the
model holds only the specified saturation. The energy half does not
depend on such a choice.

The builds
----------

Both builds now take the same sources: ``make source`` copies ``rtl/``,
``model/``, ``tb/`` and ``tests/`` to ``build/eco1/source`` and applies
``eco/release_1.2.patch`` (the word counters) and ``eco/bench_175.patch``
(the grade's bench). Release 1.3 is a new layout of that RTL with the
140 MHz flow (``flow/config.mk``), in place of release 1.2's functional ECO
on release 1.1's database, and the grade (release 2.1) is built as before
with its own variant. Both keep the pins of ``flow/ldv_top.pins.tcl``
(release 1.2's), placed ahead of global placement, and the grade's frozen
check reads the 140 MHz routed database. Release 1.2's ECO scripts leave
the Makefiles; they run at e97eaf3.

The machine of this run started with an empty ``/var/cache``, so both were
built from an empty ``build/`` at 396b371, side by side at 7 threads each::

    make final JOBS=7          # 10:18, still in the ECO at landing
    make final-175 JOBS=7      # 10:19 to 13:09

The input changes after 396b371 (8edce02, the source folder back at
``build/eco1/source``, where the patched bench reads its cases) were made
with the folder linked to the built one, so no stage saw a changed input
(``make -n`` of synthesis: nothing to be done). The grade's sign-off ran
at c3a5dee
with ``-j 7`` while the 140 MHz ECO was still routing.

=======================================  =====================  =====================
flow figure                              release 1.3 (140 MHz)  release 2.1 (175 MHz)
=======================================  =====================  =====================
synthesized cells                        47,821                 47,821
global route overflow                    0                      0
global route wire length                 3,165,753 um           3,206,016 um
detailed route violations                0                      0
ECO, before its repairs (slow/fast)      +0.49 / -0.06 ns        +0.27 / +0.05 ns
ECO, after (flow's extraction)           not reached             +0.27 / +0.14 ns
ECO hold cells, SRAM input buffers       185, 18                 163, 49
nets routed again by the ECO             386 touched             848
=======================================  =====================  =====================

Synthesis gives 47,821 cells where release 1.2's netlist had 47,740 (r14);
the difference was not traced cell by cell.

Release 2.1, the grade
----------------------

``signoff run signoff/ldv_top_175.toml -j 7 --record`` on that build, at
c3a5dee (70 minutes, most of it in the kit's extra DRC decks beside the
140 MHz ECO)::

    PASS  frozen       4 of 4 items passed, 639 s
    PASS  gatesim      20 of 20 items passed, 1530 s
    PASS  rtl          7 of 7 items passed, 1640 s
    SIGNOFF PASS ldv_top_175: 31 passed; not applicable: levels, faults, record

``gatesim`` ran all ten cases, ``clip`` with them, on the synthesized and
the final netlist from three random starts and from all ones.
``make own-checks-175`` then passed: floorplan and scan targets, scan
shift through 8 chains, four-state reset, TopMetal2, accumulator loops,
latency 35 on 9 x 400 words, SRAM nets, SRAM lead at each corner, SRAM
inputs, port slacks through the views (view and flow within 1 ps), and the
reset tree's arrivals.

=====================================  ============================  ============================
figure (sign-off, extracted)           release 2.0 (r19)             release 2.1 (r21)
=====================================  ============================  ============================
setup, slow                            +0.301 ns, LOG0 read          +0.268 ns, LOG0 read
hold                                   +0.083 ns (fast, shift)       +0.143 ns (fast, both modes)
port skew                              0.331 ns                      0.238 ns
clock slew, typical                    62.8 ps                       82.9 ps
power on the workload, typical         75.30 mW                      74.98 mW
static drop                            0.173%                        0.157% (1.88 mV)
placed cells                           57,801                        58,025
cell area, utilization                 992,979 um2, 60.8%            996,361 um2, 61.0%
wire length                            2,244,236 um                  2,236,252 um
accumulator loops, worst               +1.151 ns                     +1.194 ns (bin 8, ``acc_im``)
SRAM lead, slow                        0.778 to 0.932 ns             0.739 to 0.964 ns
SRAM read setup slack, slow            0.301 to 0.418 ns             0.268 to 0.441 ns
worst SRAM input, slow                 0.454 ns                      0.439 ns
reset tree, flip-flop branch           2.290 ns                      2.481 ns (budget 2.0)
coverage, lines and branches           99.0%, 98.3%                  99.0%, 98.3%
mutants, all and control               30/30, 18/20                  30/30, 18/20
DRC, LVS, antenna                      0, clean, 0                   0, clean, 0
=====================================  ============================  ============================

The LEF that ``make views-175`` wrote is the committed file (release
1.2's); the Liberty and SDC views are new and committed in
``views/grade_175/``. ``runs/signoff.csv`` holds the grade's rows of this
run (764cb38). ``signoff run signoff/ldv_top_175.toml --release -j 8``
on the same build at 764cb38 (``--out build/signoff/release_175``, 27
minutes)::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS ldv_top_175: 32 passed; not applicable: levels, faults

Release 1.3, the 140 MHz build
------------------------------

The route stage ended with 0 violations and 0 global-route overflow. The
ECO read ``worst slack max 0.49`` and ``worst slack min -0.06`` before its
repairs, added 185 hold cells, 18 SRAM input buffers and 4 slew buffers,
removed 599 decaps and routed 386 touched nets again. Its detailed routes
then did not settle on antennas::

    [INFO ANT-0002] Found 4 net violations.
    [INFO ANT-0002] Found 1 net violations.     (four more rounds)
    ECO: net2627 with 14 loads split, 7 behind eco_fanout_net_34994
    [INFO ANT-0002] Found 2 net violations.
    [INFO ANT-0002] Found 1 net violations.     (and on)

Each round is a whole detailed route of about 16 minutes at 7 threads
beside the grade's sign-off. The ECO was still routing when this work
landed, so release 1.3 has no final database, views, sign-off or own
checks from r21, and ``signoff/pending`` lists it (``ldv_top:*``). Its
function checks pass on the sources (``make function``: bench 14 of 14,
coverage 99.0% and 98.3%, mutants 30 of 30 and 18 of 20). The net that
each round leaves over the rule was not identified.

Also run
--------

- ``make proofs`` on the sources (``build/eco1/source/rtl``): both mutant
  proofs and the handshake proof pass, their expected counterexamples
  found (mutant 91 system 330 s).
- ``make function-175``: bench 14 of 14 at 5.714 ns, ``clip`` included.
- A CI rehearsal (``.ci/run``, empty HOME) on a fresh clone of 5cf0635
  passed in 23 minutes beside the two layout runs.
