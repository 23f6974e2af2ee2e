r13: release 1.1, one detailed route and the ECO as a residue
=============================================================

How it was run
--------------

A fresh clone of ed5d3a8 beside the lock, with an empty ``build/``, ran
``make -C flow route NUM_CORES=8``: synthesis, floorplan, placement, clock
tree, global routing and detailed routing with the decap cells placed just
before it. While it ran, the ECO's legalization changed once (68c1a93,
cells taken over 10 um away are legalized again with the decaps around
their spot removed). The clone was pulled to 68c1a93, which changes only
``flow/eco.tcl``, and ``make final views JOBS=8`` ran the ECO and the views
on the routed database. The views were committed (fb4bc09), the clone was
pulled to it, and ``make signoff JOBS=12`` found every stage up to date,
built the views again, ran the whole sign-off run with ``--record`` and
then the own checks. ``signoff run signoff/ldv_top.toml --release`` ran
afterwards on the same build. No input of synthesis to detailed routing
changed after ed5d3a8 and no input of the ECO after 68c1a93, so the
database is the one that a fresh clone of fb4bc09 builds. The flow, the ECO,
the sign-off configuration and the committed views all stand at fb4bc09.

A trial ahead of it ran the same route stage and ECO (before 68c1a93) on a
copy of r12's database up to global routing. Its route came out identical
to this run's (``scripts/wire_diff.py``: 0 of 56,224 nets differ), and its
ECO read +0.58 ns setup and +0.14 ns hold on its own extraction, with one
hold cell legalized 108 um from its spot, which led to 68c1a93.

What changed
------------

- Decaps go in on the global routes, in the route stage
  (``PRE_DETAIL_ROUTE_TCL``), with the same rule for where they go. The
  route stage placed 25,016 ``sg13g2_decap_8`` and 6,852 ``sg13g2_decap_4``
  near 2,167 clock drivers and 2,815 bank registers, and its router
  finished with 0 violations.
- The ECO keeps the routed wires, the decaps and the route stage's antenna
  diodes. Its parasitics come from sessions of their own
  (``flow/eco_extract.tcl``, SPEF at each corner, before and after it), so
  ``extract_parasitics`` never rewrites the wires that the router then reads
  (the DRT-1010 of the r10 trial). It opens ``global_route
  -start_incremental``, repairs, takes out the decaps where new cells go,
  destroys the wires of the nets whose pins changed or whose cells are new,
  closes the incremental route and runs ``detailed_route``.
- Every SRAM input whose driver the ECO creates gets a buffer of its own
  just outside the pin halo (below).

The ECO
-------

Before its repairs, on its own extraction::

    worst slack max 0.50
    worst slack min -0.06

Its repairs and what they touched::

    ECO: 24 buffers in front of SRAM inputs driven by new cells
    ECO: 169 decap cells removed to make room for 158 new and resized cells
    ECO: 66 cells legalized over 10 um away, 217 more decap cells removed around their spots
    ECO: legalized eco_sram_in      furthest   14.2 um (eco_sram_in_224824)
    ECO: legalized hold             furthest   74.6 um (hold4706)
    ECO: legalized eco_slew         furthest   11.9 um (eco_slew_34671)
    ECO repairs: SRAM output buffers                     0
    ECO repairs: slew buffers                            4
    ECO repairs: setup buffers and other new cells       0
    ECO repairs: hold cells                            130
    ECO repairs: SRAM input buffers                     24
    ECO repairs: resized cells                           0
    ECO repairs: moved cells                             0
    ECO repairs: nets with new pins                    287
    ECO repairs: decap cells removed                   386
    ECO repairs: nets routed again (touched)           285

The detailed router ran three times: once on the touched nets, once after
4 antenna diodes, and once after four nets that the route stage's diodes
had taken over the fanout limit of 8 were split behind a buffer
(``net454`` had 14 loads). Each run ended with 0 violations. Compared with
the routed database, ``scripts/wire_diff.py`` counts::

    WIRES: 56386 routed signal nets after, 56224 before
    WIRES: 162 new nets, 400 nets with changed routes, 0 nets gone
    WIRES: nets routed again 562

The 400 changed nets are the touched ones and their neighbours that the
router moved. Its own last extraction, in a session of its own, read +0.57
ns setup and +0.14 ns hold, and no slew, capacitance or fanout miss. The
hold cell legalized 74.6 um away (``hold4706``) had its spot inside an SRAM
halo; it was 74.6 um in a trial on r12's database without decaps as well.

The picture marks the ECO's 162 new cells in black:

.. image:: r13_final.png
   :width: 800

Before and after
----------------

The r12 figures are from its record and logs. Both ran the flow at 8
threads; times are the sum of the stage times, without the pauses between
invocations.

=====================================  ==========================  ============================
figure                                 r12 (release 1.0)           r13 (release 1.1)
=====================================  ==========================  ============================
decaps placed                          in the ECO, then every net  before detailed routing,
                                       routed again                31,868; the ECO took out 386
detailed routing of the whole layout   twice (route stage, ECO)    once (route stage)
nets handed to the router by the ECO   56,224 (all)                285, then 8 (fanout split)
nets routed again (new or changed)     15,205                      562
ECO repairs: slew / hold / SRAM input  4 / 133 / none              4 / 130 / 24
ECO repairs: fanout buffers            3                           4
ECO run time (to GDS)                  39.3 min                    25.0 min
empty ``build/`` to GDS                about 94 min                72.4 min
setup after the ECO, sign-off (ns)     +0.702                      +0.567
hold after the ECO, sign-off (ns)      +0.104 (fast, shift)        +0.117 (fast, shift)
worst SRAM input slew, slow (ns)       0.568 (LOG0 A_DIN[5])       0.367 (CAP1 A_MEN)
hand-off SDC                           sources the helper          plain SDC, read back
=====================================  ==========================  ============================

Setup is 0.135 ns lower than r12's on the same path
(``u_reset_sync_core.stage2`` to the log record gate). The ECO reads it
at +0.50 in both runs before its repairs, and it is above the ECO's 0.15
ns margin, so neither ECO repaired it. r12's full reroute moved the path to
+0.70 and r13 leaves its wires as routed.

SRAM inputs
-----------

In r12 the margin went in the ECO. Its hold repair put a
``sg13g2_dlygate4sd3_1`` (``hold4692``) in front of ``LOG0/A_DIN[5]``
after the slew step had run. The new net had no extracted wire in that
session, so its slew read as a bare pin's, and the weak delay cell drove
the pin over its wire at 0.568 ns. Before the ECO the pin read 0.260 ns
(driven by ``u_log.record_low[62]``); the shared write nets were not the
cause. ``scripts/sram_inputs.tcl`` reads 0.568 ns on r12's layout and
fails there. In r13 each of the 24 SRAM inputs that an ECO hold cell drives
has an ``sg13g2_buf_2`` in front of its pin. Each SRAM's worst input at
the slow corner on the sign-off's parasitics::

    SRAM INPUTS: u_capture.u_capture_sram0.u_macro  worst A_ADDR[0]  0.172 ns, driven by wire1261 (sg13g2_buf_8)
    SRAM INPUTS: u_capture.u_capture_sram1.u_macro  worst A_MEN      0.367 ns, driven by u_capture.sram_enable[1] (sg13g2_sdfrbpq_1)
    SRAM INPUTS: u_capture.u_capture_sram2.u_macro  worst A_MEN      0.301 ns, driven by u_capture.sram_enable[2] (sg13g2_sdfrbpq_2)
    SRAM INPUTS: u_capture.u_capture_sram3.u_macro  worst A_DIN[9]   0.162 ns, driven by load_slew1382 (sg13g2_buf_8)
    SRAM INPUTS: u_log.u_log_sram0.u_macro          worst A_DIN[51]  0.243 ns, driven by hold4215 (sg13g2_dlygate4sd3_1)
    SRAM INPUTS: u_log.u_log_sram1.u_macro          worst A_DIN[9]   0.191 ns, driven by hold4031 (sg13g2_dlygate4sd3_1)
    SRAM INPUTS PASS: every input of the 6 SRAMs under 0.5 ns at the slow corner

The hand-off SDC
----------------

``make views`` writes each mode's SDC with ``write_sdc`` and reads it back
at each corner in a session that never loads the sign-off tool's helper.
The own checks then read the ports' worst slacks through the view and
through the flow's SDC (which the sign-off reads) with the sign-off's
parasitics, a session each (``build/ldv_top/port_slacks.txt``)::

    mode   corner  SDC   input setup          input hold            output setup       output hold
    func   slow    view  1.925 scan_in[3]     0.474 reg_wdata[10]   1.986 len_dir      0.457 vel_word[26]
    func   slow    flow  1.924 scan_in[3]     0.475 reg_wdata[10]   1.987 len_dir      0.456 vel_word[26]
    func   typ     view  2.747 scan_in[3]     0.263 reg_wdata[10]   2.512 len_dir      0.266 vel_word[26]
    func   typ     flow  2.748 scan_in[3]     0.263 reg_wdata[10]   2.511 len_dir      0.267 vel_word[26]
    func   fast    view  3.197 scan_in[3]     0.147 reg_wdata[10]   2.782 len_dir      0.164 vel_word[26]
    func   fast    flow  3.198 scan_in[3]     0.149 reg_wdata[10]   2.781 len_dir      0.165 vel_word[26]
    shift  slow    view  9.669 scan_en        0.474 reg_wdata[10]   9.669 scan_out[7]  0.457 vel_word[26]
    shift  slow    flow  9.668 scan_en        0.475 reg_wdata[10]   9.668 scan_out[7]  0.456 vel_word[26]
    shift  typ     view  12.080 scan_en       0.247 rst_core_n      12.080 scan_out[7] 0.266 vel_word[26]
    shift  typ     flow  12.081 scan_en       0.246 rst_core_n      12.081 scan_out[7] 0.267 vel_word[26]
    shift  fast    view  13.468 scan_en       0.118 rst_core_n      13.468 scan_out[7] 0.164 vel_word[26]
    shift  fast    flow  13.469 scan_en       0.117 rst_core_n      13.469 scan_out[7] 0.165 vel_word[26]

The two agree within 2 ps. They differ only in the reference pin: the
view names the register nearest the mean at all three corners, the flow's
SDC the one nearest at the corner loaded. The sign-off's own output items
read +1.987 (setup, slow, ``len_dir``) and +0.456 (hold, slow,
``vel_word[26]``).

The sign-off run
----------------

The tool's lines::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    PASS  rebuilt      6 of 6 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 11 s
    PASS  placement    3 of 3 items passed, 28 s
    PASS  structure    7 of 7 items passed, 30 s
    PASS  bench        13 of 13 items passed, 36 s
    PASS  antenna      1 of 1 items passed, 50 s
    PASS  grid         7 of 7 items passed, 69 s
    PASS  parasitics   3 of 3 items passed, 89 s
    PASS  electrical   19 of 19 items passed, 91 s
    PASS  corners      12 of 12 items passed, 94 s
    PASS  slack        30 of 30 items passed, 96 s
    PASS  equiv        6 of 6 items passed, 101 s
    PASS  crossings    7 of 7 items passed, 107 s
    PASS  macros       11 of 11 items passed, 109 s
    PASS  coverage     3 of 3 items passed, 122 s
    PASS  clocks       16 of 16 items passed, 172 s
    PASS  mutants      2 of 2 items passed, 172 s
    PASS  constrained  19 of 19 items passed, 172 s
    PASS  exceptions   3 of 3 items passed, 172 s
    PASS  sdc          23 of 23 items passed, 172 s
    PASS  gatesim      18 of 18 items passed, 256 s
    PASS  power        4 of 4 items passed, 288 s
    PASS  rtl          7 of 7 items passed, 332 s
    PASS  routing      6 of 6 items passed, 490 s
    PASS  ir           2 of 2 items passed, 510 s
    PASS  lvs          11 of 11 items passed, 523 s
    PASS  drc          3 of 3 items passed, 1712 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS ldv_top: 30 passed; not applicable: frozen, levels, faults, record

Worst paths by class (sign-off, extracted)::

    setup  func  slow  u_reset_sync_core.stage2 -> u_log.u_record_gate/GATE        +0.567
    setup  func  typ   scan_in[3] -> u_capture.gen_read[2].read_register[0]/SCD    +2.748
    output func  slow  u_output.len_dir -> len_dir                                +1.987
    hold   func  slow  u_capture.delay_words[1023] -> CAP0/A_DIN[31]              +0.193
    hold   func  typ   u_capture.delay_words[1023] -> CAP0/A_DIN[31]              +0.174
    hold   func  fast  u_log.record_low[62] -> u_log.holding[3]/SCD               +0.141
    hold   shift fast  rst_core_n -> u_reset_sync_core.stage1                     +0.117
    output hold  fast  u_output.vel_word[26] -> vel_word[26]                      +0.165
    setup  shift slow  scan_en -> scan_out[7]                                     +9.668
    slew         slow  _76354_/A1                            0.902 ns of 1.1
    slew         typ   CAP1/A_MEN                            0.221 ns of 0.476
    fanout             _40617_/Y                             8 of 8

Port skew as the sign-off reports it (its ``port_skew_ns`` figure): 0.277
ns, mode ``shift``, slow corner, ``clk_core`` (limit 1.2 ns in shift). In
mode ``func`` at the slow corner ``clk_core`` reads 0.215 ns against 0.5.

Figures: setup +0.567 ns, hold +0.117 ns, clock slew 94.7 ps (typical),
register mean latency 2.365 ns (slow), power 60.72 mW (typical, workload),
static drop 0.148% (1.78 mV), 56,573 placed cells (56,480 logic and 93
antenna diodes; decap and fill not counted), cell area 974,180 um2, wire
length 2,220,814 um, 362,986 vias, DRC 0 markers, router 0 violations,
LVS clean, synthesized netlist 47,409 cells. Notes it printed: LVS and DRC
take the SRAMs as black boxes; density was not checked; the equivalence
check compares with ``scan_en`` = 0; power leaves glitches out; nets with a
non-default rule were held to the LEF's spacing.

Own checks
----------

All passed, and ``make signoff`` exited 0:

- floorplan and scan targets (``make -C flow check``): all met;
- scan shift through all 8 chains on the final netlist: 1,267 shift cycles
  on each clock;
- four-state reset check on the final netlist: passed;
- TopMetal2 on the GDS: no shape;
- accumulator loops at the slow corner, all 24 met, worst +2.144 ns (bin
  10, ``acc_re``);
- latency: 400 words in each of 9 runs (RTL, the synthesized and the final
  netlist from all ones and seeds 1 to 3), every one at 35 cycles;
- SRAM nets: longest ``A_DOUT`` net 68.8 to 85.5 um; longest input net
  419.7 to 681.0 um (the capture SRAMs' shared enables and write word);
- SRAM clock lead, built 0.629 to 0.777 ns slow (window 0.551 to 4.341),
  0.439 to 0.535 typical (0.348 to 2.886), 0.331 to 0.399 fast (0.237 to
  1.748), at least 0.151 ns above each SRAM's own lower edge;
- SRAM inputs and port slacks through the views, above.

The release run
---------------

``signoff run signoff/ldv_top.toml --release -j 7 --out
build/signoff/release`` on the same build, after the recorded run::

    PASS  lock         2 of 2      PASS  rebuilt      6 of 6
    PASS  slack       30 of 30     PASS  electrical  19 of 19
    PASS  drc          3 of 3      PASS  lvs         11 of 11
    PASS  record      18 of 18     PASS  goals        4 of 4
    (every other check passed as in the recorded run)
    SIGNOFF PASS ldv_top: 31 passed; not applicable: frozen, levels, faults

It noted that the kit's extra DRC rules are not run at a release of over
10,000 cells; the recorded run above ran them, with 0 markers.

CI
--

``.ci/run`` (``make test``) on a fresh clone of fb4bc09 with an empty
``HOME`` passed in 11 min 41 s: the function checks (lock, design, bench,
mutants, coverage), the flow through detailed placement, the early
sign-off run on the placed database and ``check_floorplan: all targets
met``.

What went unchecked
-------------------

The SRAMs' insides (black boxes for DRC and LVS), metal density and glitch
power, as the tool's notes say. The decap capacitance (about 1.0 nF) is an
estimate from a small-signal simulation of the cells. The ECO's
0.15 ns setup and hold margins were kept from the full reroute; with only
touched nets routed again they could be smaller, which was not measured.
``make proofs`` ran on the same RTL after this run and passed (mutant 91
with Yices, mutant 100 with Z3).
