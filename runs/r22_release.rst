r22: release 1.3 at 140 MHz, the conditioner mended, signed off
================================================================

Release 1.3 is the RTL of release 2.1 (the word counters of
``eco/release_1.2.patch`` and the conditioner's saturation at
``e = -512`` mended, 396b371) laid out with the 140 MHz flow
(``flow/config.mk``) and the pins of ``flow/ldv_top.pins.tcl``. Run r21
built it from an empty ``build/`` through the route stage (0 overflow,
router 0 violations), but its ECO spent its time in antenna rounds and had
not finished when that work landed (``runs/r21_release.rst``). This run
keeps r21's synthesis, placement, clock tree and route stage
(``build/flow/results/ihp-sg13g2/ldv_top/base/``, from 396b371; no input of
those stages changed since) and runs the ECO again, with two new scripted
stages.

The antenna rounds
------------------

In r21 each ``repair_antennas`` of the ECO put a diode on the failing net,
and the next detailed route left one net over the rule again, ten rounds
in all. ``flow/eco1_antennas.tcl`` of release 1.2 had met the same thing
(the router joins the diode above the failing layer) and cured it by hand.
``flow/eco_antennas.tcl`` (0d297f0, 15a879f) now does this in the ECO:
each gate pin that ``check_antennas`` reports gets one
``sg13g2_antennanp`` beside it, in room freed from decap and filler cells
on its row; a pin that fails again with its diode, a pin of a macro, or a
pin whose net already has 8 loads gets a buffer halfway along the wire
instead. The ECO stops (FLW 950) if violations are left after
``MAX_REPAIR_ANTENNAS_ITER_DRT`` rounds. In this run (12 threads)::

    ECO antennas: round 0, 4 gate pins over the ratio
    ECO antennas:   diode eco_antenna_diode_0 beside hold4886/A    (and 3 more)
    ECO antennas: round 1, 0 gate pins over the ratio
    ECO repairs: fanout buffers                          4
    ECO antennas: round 0, 1 gate pins over the ratio
    ECO antennas:   diode eco_antenna_diode_4 beside fanout2600/A
    ECO antennas: round 1, 0 gate pins over the ratio

Four detailed routes of 10.8, 6.4, 9.6 and 7.9 minutes; ``eco.tcl`` took
48 minutes where r21's had not ended after four hours. The first attempt
stopped after the fanout split because the second call of the rounds
reused a diode's name; 15a879f gives the names one counter.

The ECO before and after its repairs (flow's own extraction)::

    ECO: before the repairs, extracted    worst slack max 0.49   min -0.06
    ECO repairs: hold cells 185, SRAM input buffers 18, slew buffers 4,
                 decap cells removed 599, nets routed again (touched) 386
    ECO: 6_1_fill.odb, extracted          worst slack max 0.19   min 0.14

The clock leaf
--------------

The first sign-off of that database (d1925cc, ``-j 14``) passed 29 checks
and failed one::

    FAIL  clocks       14 of 16 items passed, 339 s
        fail slew/func/typ_1p20V_25C: 162.96 ps (at most 150), u_capture.sram_enable[0]$_SDFF_PP0_/CLK; 1 of 7192 pins over

The tree builder had given the leaf ``clknet_5_2_0_clk_core_regs`` (an
``sg13g2_buf_16`` at x = 977 um) five sinks near x = 660 um and
``u_capture.sram_enable[0]`` at x = 232 um beside CAP0, about 950 um of
wire; ``u_capture.sram_enable[2]`` on ``clknet_5_1_0_clk_core_regs`` read
145 ps, the next 131 ps. ``flow/eco_clock.tcl`` is a new stage on the ECO's
database (``5_5_eco.odb``): it reads every ``CLK`` pin's slew at the
typical corner on the nominal extraction of that database, and each pin
over ``ECO_CLOCK_SLEW`` (0.135 ns) goes behind a new ``sg13g2_buf_8`` at
the midpoint between its leaf driver and the pin; only the new buffers
move, the two nets of each leaf are routed again, and the antenna rounds
follow. With no pin over, it writes the database unchanged (the grade's
worst clock pin read 82.9 ps in r21). The Makefile runs ``eco.tcl`` and
``eco_clock.tcl`` as two rules, so a change of the second does not route
the first again::

    ECO clock: u_capture.sram_enable[0]$_SDFF_PP0_/CLK      0.163 ns on clknet_5_2_0_clk_core_regs
    ECO clock: u_capture.sram_enable[2]$_SDFF_PP0_/CLK      0.145 ns on clknet_5_1_0_clk_core_regs
    ECO clock: 7285 clock pins read, 2 leaves with pins over 0.135 ns

The two buffers landed within 20 um of their midpoints (585.6, 793.8 and
594.7, 423.4 um). The new leaf to ``sram_enable[2]`` broke the antenna
rule at its clock pin, and one diode beside the pin cured it::

    ECO clock: 1 loads of clknet_5_2_0_clk_core_regs behind eco_clock_buf_05004 at (604.297, 797.686)
    ECO clock: 1 loads of clknet_5_1_0_clk_core_regs behind eco_clock_buf_15005 at (601.657, 421.321)
    ECO antennas: round 0, 1 gate pins over the ratio
    ECO antennas:   diode eco_antenna_diode_5 beside u_capture.sram_enable\[2\]$_SDFF_PP0_/CLK
    ECO antennas: round 1, 0 gate pins over the ratio
    ECO clock: 2 clock buffers, 1 antenna diodes, 0 antenna buffers

Two detailed routes of 13.1 and 10.6 minutes at 12 threads. On the nominal
extraction of the result the worst clock pin reads 98.4 ps
(``u_conditioner.y[7]``), since the two leaves also lost their long wires.
The flow's extraction reads setup +0.20 ns and hold +0.14 ns, and the ECO
as a whole routed 709 nets again (213 new). Two attempts stopped before
this: one at legalization (DPL-0036, the filler cells left no room, so the
stage now takes them out first) and one at the antenna round (FLW 956, a
diode name that the ECO's session had used).

When the Makefile was split, ``5_5_eco.odb`` was made from the
``6_1_fill.odb`` that ``eco.tcl`` had written at 18:12 (byte for byte the
file the new rule moves there). A later edit of ``eco_antennas.tcl``
(names unique over sessions, since ``eco_clock.tcl``'s rounds met the
ECO's ``eco_antenna_diode_0``) changes nothing that ``eco.tcl`` builds, as
no name was taken in its session, so the file was touched rather than
routed again for 50 minutes. A build from an empty ``build/`` runs both
rules.

Sign-off
--------

``signoff run signoff/ldv_top.toml -j 14 --record`` on that build at
3fcca29 (70 minutes, 4,194 s of it in the DRC decks, beside the own checks
and a CI rehearsal)::

    PASS  clocks       16 of 16 items passed, 339 s
    PASS  gatesim      20 of 20 items passed
    PASS  drc          3 of 3 items passed, 4194 s
    SIGNOFF PASS ldv_top: 30 passed; not applicable: frozen, levels, faults, record

``make own-checks`` passed on the same layout: floorplan and scan targets,
scan shift through 8 chains (1,274 shift cycles), four-state reset,
TopMetal2, accumulator loops, latency 35 on 9 x 400 words, SRAM nets, SRAM
lead at each corner, SRAM inputs and port slacks through the views beside those through the
flow's SDC. ``runs/signoff.csv`` holds release 1.3's rows.
``signoff run --release`` was not run on this build: the sign-off ended
42 minutes before this work had to land.

=====================================  ============================  ============================
figure (sign-off, extracted)           release 1.2 (r14)             release 1.3 (r22)
=====================================  ============================  ============================
setup, slow                            +0.184 ns                     +0.195 ns
hold                                   +0.115 ns                     +0.095 ns (fast, shift);
                                                                     +0.142 ns (fast, func)
port skew                              0.279 ns                      0.500 ns
clock slew, typical                                                  98.4 ps
power on the workload, typical         59.29 mW                      59.86 mW
static drop                            0.143%                        0.141% (1.69 mV)
placed cells                           57,118                        57,115
cell area, utilization                                               986,039 um2, 60.5%
wire length                                                          2,233,071 um
accumulator loops, worst                                             +2.363 ns (bin 4, ``acc_re``)
SRAM lead, slow                                                      0.598 to 0.726 ns
SRAM read setup slack, slow                                          1.549 to 1.697 ns
worst SRAM input, slow                                               0.393 ns (LOG1 ``A_REN``)
coverage, lines and branches                                         99.0%, 98.3%
mutants, all and control                                             30/30, 18/20
DRC, LVS, antenna                      0, clean, 0                   0, clean, 0
=====================================  ============================  ============================

The blank cells of release 1.2 were not read back for this table. The LEF
that ``make views`` wrote is the committed file (release 1.2's); the
Liberty and SDC views are new in ``views/``.

Also run
--------

- A CI rehearsal (``.ci/run``, empty HOME, ``JOBS=2``) on a fresh clone of
  3fcca29 passed in 28 minutes beside the sign-off; one on 15a879f passed
  in 21 minutes beside the ECO.
- Not run: ``--release`` on release 1.3, ``scripts/integration_figures.sh``
  on its build (``doc/integration.rst`` keeps the figures of release 1.1
  where it says so), and a build of release 1.3 from an empty ``build/``
  in one go (r21 built the route stage from empty, this run the rest).
