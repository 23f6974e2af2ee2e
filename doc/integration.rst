Iligan-LDV integration notes
============================

``ldv_top`` is placed on the chip as one flat hard macro, 2,160 x 1,080 um,
between the ADC and the output serializer. Samples come in on the west edge
and velocity words leave on the east edge. The host register port is on the
north edge, and the clocks, resets and scan ports are on the south edge.
Inside, the six SRAMs lie in two rows along the north and south edges, with
the capture SRAMs (CAP0 to CAP3) at the west end and the log SRAMs (LOG0,
LOG1) at the east end. What each port does is specified in
``interface.rst``.

Release 2.1, the 175 MHz grade
------------------------------

Release 2.1 runs ``clk_core`` at 175 MHz (5.714 ns). Its function and
register map (``interface.rst``, the word counters included), ports,
outline and pins are those of the 140 MHz build, so the chip takes either
in the same place, and its LEF view is release 1.2's file. It was laid out
anew from synthesis in run r21, so its cells, clock tree and scan chains
are its own. For the chip it differs from release 1.2 in:

===================  ============================================  ============================================
item                 release 1.2 (r14)                             release 2.1 (r21)
===================  ============================================  ============================================
``clk_core``         7.142 ns, 140 MHz                             5.714 ns, 175 MHz
conditioner          ``y = -512`` for ``e = -512``                 ``y = -511``, as ``plan.rst`` specifies
clock latency        2.371 ns at the slow corner                   2.162 ns at the slow corner
power                59.29 mW on the workload, typical corner      74.98 mW on the workload at 5.714 ns,
                                                                   typical corner
static drop          0.143% (1.72 mV)                              0.157% (1.88 mV), same feed points
scan chains          chain 2 1,065 flip-flops, a full load         chains 0 to 6 on ``clk_core`` 1,017 and 1,018
                     1,065 shift cycles                            flip-flops, chain 7 on ``clk_reg`` 67; a full
                                                                   load 1,018 shift cycles
hand-off views       ``views/release_1.2/``                        ``views/grade_175/``
===================  ============================================  ============================================

The register port keeps ``clk_reg`` at 25 MHz and its 18 ns budgets, and
scan shift stays at 25 MHz. The port budgets are the same in ns, so the
block's own share of each ``clk_core`` path shrinks with the period.
Worst port slacks of release 2.1 through its hand-off SDC, mode ``func``,
in ns (``build/ldv_top_175/port_slacks.txt``, r21):

======  ===========  ==========  ============  ===========
corner  input setup  input hold  output setup  output hold
======  ===========  ==========  ============  ===========
slow    0.382        0.485       0.529         0.494
typ     1.244        0.297       1.079         0.288
fast    1.721        0.176       1.364         0.172
======  ===========  ==========  ============  ===========

The Liberty views carry the grade's port timing, so the chip's timing of
the block comes from ``views/grade_175/`` for the grade and ``views/``
for 140 MHz (release 1.3).

Release 1.3 is the signed-off 140 MHz macro: the RTL of release 2.1 laid
out anew at 140 MHz (runs r21 and r22), with release 1.2's pins, outline
and LEF and its own Liberty and SDC views in ``views/``. It gives
``y = -511`` for ``e = -512``. Its figures are in ``README.md`` and
``runs/r22_release.rst``; worst port slacks through its hand-off SDC, mode
``func``, in ns (``build/ldv_top/port_slacks.txt``, r22):

======  ===========  ==========  ============  ===========
corner  input setup  input hold  output setup  output hold
======  ===========  ==========  ============  ===========
slow    1.926        0.494       1.967         0.419
typ     2.763        0.302       2.507         0.241
fast    3.215        0.171       2.786         0.142
======  ===========  ==========  ============  ===========

The rest of this document describes release 1.1, whose pins, outline,
power straps, port budgets and scan ports release 1.3 keeps. The clock
insertion delays, Liberty arcs, scan chain lengths and decap counts below
are release 1.1's and were not recomputed for release 1.3.

Every figure below comes from the release run r13 (release 1.1): its
final database (``build/flow/results/ihp-sg13g2/ldv_top/eco/6_final.odb``),
the views that ``make views`` built from it, and its sign-off run, unless
the text names another source. The layout figures are printed by
``scripts/integration_figures.sh build``. Run r13 ended in ``SIGNOFF PASS
ldv_top: 30 passed``, and every own check of ``make signoff`` passed on the
same layout.

Pins
----

Every signal pin is a 0.20 um wide rectangle that reaches 0.72 um into the
block from its edge. Positions are pin centres in um, along the edge from the
south-west corner, so west and east pins are given by height and north and
south pins by distance from the west edge.

=====  ==========================================  ======  ===============================
edge   ports                                       layer   position (um)
=====  ==========================================  ======  ===============================
west   ``adc_data[7:0]``                           Metal3  594.30 to 600.18, bit 0 lowest,
                                                           0.84 pitch
east   ``len_dir``                                 Metal3  631.26
east   ``vel_word[31:0]``                          Metal3  632.10 to 658.14, 0.84 pitch
east   ``vel_valid``                               Metal3  658.98
east   ``len_pulse``                               Metal3  659.82
north  ``reg_wdata[31:16]``                        Metal2  1,280.16 (bit 31) to 1,294.56
                                                           (bit 16), 0.96 pitch
north  ``reg_ack``                                 Metal2  1,295.52
north  ``reg_write``                               Metal2  1,318.56
north  ``reg_req``                                 Metal2  1,333.92
north  ``reg_addr[11:0]``, ``reg_rdata[31:0]``,    Metal2  mixed over 1,296.48 to
       ``reg_wdata[15:0]``                                 1,355.04, 0.96 pitch
south  ``scan_in``, ``scan_out`` (see Scan)        Metal2  874.08 to 967.20 and
                                                           1,352.16, 1,353.12
south  ``clk_core``                                Metal2  885.60
south  ``scan_en``                                 Metal2  886.56
south  ``clk_reg``                                 Metal2  1,351.20
south  ``rst_reg_n``                               Metal2  1,354.08
south  ``rst_core_n``                              Metal2  1,355.04
=====  ==========================================  ======  ===============================

The bits of ``vel_word`` and the mixed north pins are not in bit order, so
the chip takes each position from the LEF view. The north pins sit in the
gap between CAP1 and LOG0, next to the host port logic, and the south pins
in the gap between CAP3 and LOG1. Over the macro the chip may route on
TopMetal2 only, because the block's signals use Metal1 to Metal5 and its
power grid Metal5 and TopMetal1. Nothing inside reads ``reg_wdata[31:16]``,
since no register is wider than 16 bits, so those pins connect to nothing.

Power
-----

The block has two supply nets, ``VDD`` and ``VSS``. Its supply pins are
TopMetal1 straps, 2.2 um wide, which run north to south over the whole
height of the macro. From the west edge they alternate VSS, VDD every
37.8 um, so each net repeats every 75.6 um.

=====  ======  ================================
net    straps  strap centres (um from west)
=====  ======  ================================
VSS    29      28.98, 104.58, ... 2,145.78
VDD    28      66.78, 142.38, ... 2,107.98
=====  ======  ================================

VSS also has two short straps at 436.94 um, in the channels between CAP0 and
CAP1 (948.15 to 1,070.37 um from the south edge) and between CAP2 and CAP3
(10.71 to 132.93 um). Nothing of the block is drawn on TopMetal2, which is
left to the chip, and the r13 GDS holds no TopMetal2 shape.

The chip must feed the straps from its own TopMetal2 grid, which must run
east to west over the macro and cross every strap, with TopVia2 at each
crossing. A grid that runs north to south would lie parallel to the straps
and connect nothing. For the static drop we take that grid as one line of
each net every 200 um, VDD at 100, 300, 500, 700 and 900 um above the
block's south edge and VSS at 200, 400, 600, 800 and 1,000 um.
``scripts/power_sources.tcl`` writes the crossings as the feed points of
sign-off (``signoff/ldv_top.sources.toml``): 140 on VDD and 146 on VSS, one of
them on a short VSS strap.

=====  =================  ===============  =====
rail   worst drop         average drop     limit
=====  =================  ===============  =====
VDD    1.78 mV (0.15%)    0.40 mV          3%
VSS    1.56 mV (0.13%)    0.41 mV          3%
=====  =================  ===============  =====

The drop was computed by the r13 sign-off run at 1.2 V, static, with ideal
supplies at those points and the typical-corner power of the sustained
workload (60.7 mW). The 3% limit is only the block's share, measured from the
straps. The chip's own drop from its pads to the TopMetal2 crossings adds to
it, so the chip budget must leave the block its 3%.

Clocks and resets
-----------------

==============  =================================  ===========================================
pin             kind                               rule
==============  =================================  ===========================================
``clk_core``    140 MHz (7.142 ns)                 setup uncertainty 0.21 ns, hold 0.05 ns
``clk_reg``     25 MHz (40 ns), asynchronous       setup uncertainty 1.2 ns (3%), hold 0.05 ns
                to ``clk_core``
``rst_core_n``  active low, asynchronous at pin    asserted for at least 8 ``clk_core`` cycles
``rst_reg_n``   active low, asynchronous at pin    asserted for at least 4 ``clk_reg`` cycles
==============  =================================  ===========================================

The block is closed with the uncertainties above, so the chip's clock
jitter must fit within them. The two clocks need no phase relation, because
only the request and acknowledge levels cross between them, each through a
two-flop synchronizer, and the words they qualify are held while they do.

The clock insertion delays of r13 are below, in ns. The model columns are
the Liberty view's ``min_clock_tree_path`` and ``max_clock_tree_path`` for a
rising edge (the falling edge differs by at most 0.10 ns). The register
columns come from a static timing run of the final database with the views'
SPEF and the sign-off constraints of mode ``func``, one OpenROAD session for
each corner. Each register's arrival is taken midway between its early and
late arrival, as ``mean_clock_arrival`` does, and the table gives the
lowest, the mean (the reference of the port budgets) and the highest over
7,071 ``clk_core`` and 67 ``clk_reg`` registers.

======  ============  =========  =========  =============  ==============  =============  ======
corner  clock         model min  model max  register min   register mean   register max   skew
======  ============  =========  =========  =============  ==============  =============  ======
slow    ``clk_core``  1.32       2.39       2.12           2.37            2.64           0.52
slow    ``clk_reg``   0.75       0.82       1.01           1.05            1.06           0.05
typ     ``clk_core``  0.83       1.55       1.37           1.51            1.68           0.31
typ     ``clk_reg``   0.49       0.56       0.63           0.67            0.69           0.06
fast    ``clk_core``  0.56       1.08       0.95           1.04            1.15           0.21
fast    ``clk_reg``   0.35       0.40       0.42           0.45            0.47           0.05
======  ============  =========  =========  =============  ==============  =============  ======

The two sets differ in two ways. The model's minimum is the clock pin of
LOG0, not a register, because the six SRAMs are clocked ahead of the
register mean on purpose (by 0.63 to 0.78 ns at the slow corner, 0.44 to
0.54 ns typical and 0.33 to 0.40 ns fast in the same runs). So the model's
max minus min is not a skew between registers. The model also sees an
ideal edge at the clock pin, while sign-off drives the pin from
``sg13g2_buf_4`` like every input. Each clock pin loads its driver with
about 154 fF in the slow model, and the slower edge puts the register
mean 0.24 to 0.25 ns later at the slow corner (0.13 to 0.14 ns typical,
0.07 to 0.08 ns fast), and single registers 0.24 to 0.27 ns later at the
slow corner. With an ideal edge
and no derate, the latest register arrives exactly at the model's maximum.

Either reset may be asserted and released at any time on its own. It is
synchronized in its own domain by two flip-flops, and every flip-flop
behind it then resets synchronously. The clock of a domain must therefore
run while its reset is asserted. After ``rst_core_n`` rises, the first
sample is registered at the third rising ``clk_core`` edge. At power-up,
and whenever both resets are applied together, ``rst_core_n`` must stay low
until ``rst_reg_n`` has been low for 4 ``clk_reg`` cycles with both clocks
running, so the core reset lasts at least 160 ns in a joint reset. The
outcome of a reset during a register transfer is given in
``interface.rst`` (Resets).

Port timing
-----------

The block is signed off against the budgets below. Delays count from the
mean clock arrival at the block's registers (at the slow corner in r13,
2.37 ns after the edge at the ``clk_core`` pin and 1.05 ns after the edge at
``clk_reg``), and the last column is what remains inside the block after the
delay and the setup uncertainty.

=========================  =====  ========  ==========  ===========  ===========
ports                      mode   clock     input (ns)  output (ns)  inside (ns)
=========================  =====  ========  ==========  ===========  ===========
``adc_data``               func   clk_core  0 to 2.9                 4.03
``vel_*``, ``len_*``       func   clk_core              0 to 3.6     3.33
``reg_*``                  func   clk_reg   0 to 18     0 to 18      20.8
every port                 shift  40 ns     0 to 12     0 to 12      26.8
=========================  =====  ========  ==========  ===========  ===========

For an input, the chip must present the data no later than the maximum
input delay, and it may change it from the reference edge on. For an
output, the chip's path from the pin to its capturing flip-flop, with setup
and clock skew, must fit in the maximum output delay. The block does not
change an output before the reference edge, so the chip's own minimum delay
from the pin must cover its hold requirement.

Every input is timed as driven by ``sg13g2_buf_4`` and every output into
10 fF. The chip should drive each input from a cell at least that strong
near the pin, and buffer each output near the pin where its wire is long, as
the east outputs will be on their way to the serializer. Some input pins
load their driver with up to 84 fF in the slow model (``reg_wdata``), from
the wire and the antenna diodes behind them. Each functional output is
driven by a flip-flop through a port buffer, on some east bits with a hold
delay cell between them, and ``adc_data`` reaches the input register through
a hold delay cell and a buffer. Note that ``vel_word`` holds its value
between strobes, 16 cycles apart.

The Liberty views (``ldv_top_{slow,typ,fast}.lib``) model mode ``func`` at
each corner. They were written by ``write_timing_model`` from the final
database with the views' SPEF, and carry no derate and no clock
uncertainty. Setup and hold count from the edge at the block's clock pin,
so they include the insertion delay. Clock-to-output is given as a table
over the load, and the figures below are at 10 fF. All values are in ns,
the worst of each group for setup and hold and the range over the group for
clock-to-output.

=====================================  ========  ===============  ============  ============  ============
ports                                  clock     arc              slow          typ           fast
=====================================  ========  ===============  ============  ============  ============
``adc_data``                           clk_core  setup            -0.82         -0.60         -0.47
``adc_data``                           clk_core  hold             1.26          0.84          0.63
``reg_req``, ``reg_write``,            clk_reg   setup            1.10          0.62          0.36
``reg_addr``, ``reg_wdata[15:0]``
``reg_req``, ``reg_write``,            clk_reg   hold             0.28          0.22          0.17
``reg_addr``, ``reg_wdata[15:0]``
``rst_core_n``                         clk_core  setup            -1.19         -0.82         -0.64
``rst_reg_n``                          clk_reg   setup            0.05          -0.01         -0.05
``vel_word``                           clk_core  clock to output  2.56 to 3.18  1.66 to 2.05  1.16 to 1.42
``vel_valid``                          clk_core  clock to output  2.92 to 2.96  1.85 to 1.87  1.27 to 1.29
``len_pulse``, ``len_dir``             clk_core  clock to output  3.31 to 3.37  2.10 to 2.14  1.46 to 1.48
``reg_ack``                            clk_reg   clock to output  1.32 to 1.33  0.84 to 0.85  0.58
``reg_rdata``                          clk_reg   clock to output  1.28 to 1.72  0.84 to 1.09  0.59 to 0.72
=====================================  ========  ===============  ============  ============  ============

The resets have a setup arc only, since they are asynchronous at the pin
and have no hold check. The scan ports are used in mode ``shift``, which the
model does not cover. Their ``scan_in`` arcs in the model are those of
mode ``func``, where each reaches its first flip-flop's scan input, while
``scan_out`` is held low and ``scan_en`` is held at 0 in ``func``, so
neither has an arc.

Scan
----

The block has 8 scan chains, with one ``scan_in`` and one ``scan_out`` bit
each. In shift mode ``scan_en`` is high and both clocks run at 25 MHz. Each
chain stays within one clock domain, so both clocks must be pulsed during
shift. The chains of r13 were counted on the final database, from each
chain's ``scan_out`` gate back through the flip-flops' scan inputs to its
``scan_in`` pin, and together they hold all 7,138 flip-flops of the block.
A full load takes 1,011 shift cycles. The r13 scan shift simulation passed
through all 8 chains on the final netlist.

=====  ==================  ===================  ============  ===========
chain  ``scan_in`` (um)    ``scan_out`` (um)    clock         flip-flops
=====  ==================  ===================  ============  ===========
0      939.36              883.68               ``clk_core``  1,005
1      1,353.12            880.80               ``clk_core``  1,011
2      967.20              878.88               ``clk_core``  1,011
3      884.64              876.96               ``clk_core``  1,011
4      874.08              881.76               ``clk_core``  1,011
5      879.84              877.92               ``clk_core``  1,011
6      875.04              876.00               ``clk_core``  1,011
7      1,352.16            882.72               ``clk_reg``   67
=====  ==================  ===================  ============  ===========

``scan_en`` is also the test enable of every clock gate. In functional mode
the chip must hold it at 0, because a high ``scan_en`` opens every gate and
the block is timed with it low. Each chain's last flip-flop reaches its
``scan_out`` through an AND gate with ``scan_en``, so ``scan_out`` stays low
in functional mode.

Latency
-------

The latency is fixed at 35 ``clk_core`` cycles for every block and every
``BIN_COUNT``. In r13 the testbench measured 35 for every word of the
sustained workload, on the RTL and on the final netlist. It counts from the
edge that registers the last sample of a block at ``adc_data`` to the edge
that presents that block's ``vel_valid``. For example, with cycle 0 registering the first
sample after a reset, the last sample of block 10 is registered at cycle 175
and its word is presented at cycle 210. The downstream shear controller
compensates the latency as a constant. Registers that the chip adds before
``adc_data`` or after the east pins add to it. The word describes the
64-sample window that ends with the block's last sample.

Decoupling
----------

Decap cells fill the free sites within about 20 um of every clock driver
and every register of the bank. In r13 the flow placed 25,016
``sg13g2_decap_8`` and 6,852 ``sg13g2_decap_4`` before detailed routing,
near 2,167 clock drivers and 2,815 bank registers, and the ECO took out 386
of them to make room for its cells. The final layout holds 24,725
``sg13g2_decap_8`` and 6,757 ``sg13g2_decap_4``, 363,067 um2 in all. A small-signal simulation of
the kit's transistor netlists of the two cells (ngspice, typical models,
1.2 V, 25 C, 1 MHz) gives about 35.5 fF for each ``sg13g2_decap_8`` and
17.9 fF for each ``sg13g2_decap_4``, so the block brings about 1.0 nF
between VDD and VSS. This is an estimate. It leaves out the wiring and the
capacitance of every other cell and of the SRAMs, and the cells' gate
capacitance changes with voltage and temperature.

Views
-----

``make views`` builds the final database and GDS (``make -C flow eco``) and
then writes the hand-off views into ``build/views/`` with
``scripts/views/write_views.sh``. ``make signoff`` runs it before the
sign-off run. The LEF, the Liberty views and the two SDC files are also
kept in ``views/``, and every sign-off run compares them with the ones it
builds.

Each SDC is written by ``write_sdc`` after the flow's constraints of its
mode are read on the final database with the clock tree built and the
three corners loaded. It holds numbers only, with no ``source`` line and
no procedure or path of any tool. Each port delay refers by
``-reference_pin`` to the clock pin of the register nearest the mean clock
arrival at all three corners, so the budgets follow the built tree at
every corner. ``make views`` reads each SDC back at each corner in an
OpenROAD session that never loads the sign-off tool's helper, and fails
where one does not read or leaves a port slack negative.

=====================================  ====================================================
file                                   contents
=====================================  ====================================================
``ldv_top.gds``                        the final layout, with the SRAM layouts merged
``ldv_top.lef``                        abstract: size, signal pins, the TopMetal1 straps
                                       as ``VDD`` and ``VSS`` pins, and an obstruction
                                       over the whole block on Metal1 to Metal5
``ldv_top_{slow,typ,fast}.lib``        timing model of mode ``func`` at each corner
``ldv_top.v``, ``ldv_top.pg.v``        netlist without and with supply connections,
                                       cells without a signal pin (fill, decap)
                                       left out
``ldv_top_{slow,typ,fast}.spef``       parasitics of one extraction, with the capacitance
                                       scaled by 1.12 (slow) and 0.88 (fast)
``ldv_top.func.sdc``,                  constraints of each mode as plain SDC with numbers
``ldv_top.shift.sdc``                  (committed in ``views/``): clocks, port delays
                                       against the named register clock pin nearest the
                                       mean clock arrival, exceptions, case analysis,
                                       drivers, loads and the transition limit
=====================================  ====================================================

Estimates and limits
--------------------

These figures and views rest on an estimate or leave something out:

* The decap capacitance is an estimate from the cells alone (Decoupling).
* Sign-off checks DRC and LVS with the SRAMs as black boxes. Their layouts
  are the kit's and are merged into the GDS unchecked. Sign-off DRC did not
  check metal density.
* The static drop rests on the assumed chip grid, on ideal supplies at its
  crossings, and on power from a simulation without cell delays, which
  leaves glitch power out.
* The kit's extraction rules are nominal only, so the slow and fast
  parasitics (in sign-off and in the views) are the nominal extraction with
  its capacitance scaled by 1.12 and 0.88.
* At the fast corner the SRAM view is characterized at -55 C and the
  standard cells at -40 C.
* The Liberty model carries no derate or uncertainty, gives a single (late)
  clock-to-output, and its clock tree path does not depend on the edge at
  the clock pin. A slow edge from the chip's driver delays the registers
  beyond it (Clocks and resets).
