Iligan-LDV integration notes
============================

``ldv_top`` is placed on the chip as one flat hard macro between the ADC and
the output serializer. Samples come in on the west edge and velocity words
leave on the east edge. The host register port is on the north edge, and the
clocks, resets and scan ports are on the south edge. Inside, the six SRAMs
lie in two rows along the north and south edges, with the capture SRAMs
(CAP0 to CAP3) at the west end and the log SRAMs (LOG0, LOG1) at the east
end. What each port does is specified in ``interface.rst``.

Pins
----

=====  ========================================  =====  ===============
edge   ports                                     count  layer
=====  ========================================  =====  ===============
west   ``adc_data``                              8      Metal3
east   ``vel_word``, ``vel_valid``,              35     Metal3
       ``len_pulse``, ``len_dir``
north  ``reg_*``                                 79     Metal2, Metal4
south  ``clk_core``, ``clk_reg``, ``rst_*_n``,   21     Metal2, Metal4
       ``scan_en``, ``scan_in``, ``scan_out``
=====  ========================================  =====  ===============

The north pins sit in the gap between CAP1 and LOG0, next to the host port
logic and its port buffers. The south pins sit in the gap between CAP3 and
LOG1. The exact pin positions are in the LEF view. Over the macro the chip
may route on TopMetal2 only, because the block's signals use Metal1 to
Metal5 and its power grid Metal5 and TopMetal1.

Power
-----

The block has two supply nets, ``VDD`` and ``VSS``. Its supply pins are the
TopMetal1 straps, which run north to south over the whole macro. Nothing of
the block is drawn on TopMetal2, which is left to the chip. The chip must
feed the straps from its own TopMetal2 grid, which must run east to west
over the macro and cross every strap, with TopVia2 at each crossing. A grid
that runs north to south would lie parallel to the straps and connect
nothing.

The block's static drop analysis places its feed points where that grid
crosses the straps, with the grid taken as one strap of each net every
200 um, VDD at 100, 300, 500, 700 and 900 um above the block's south edge
and VSS at 200, 400, 600, 800 and 1,000 um (``scripts/power_sources.tcl``
writes those points for sign-off). A chip grid at least that dense keeps
the figure in the README. Its limit is 3% on each rail, measured from the straps,
and it is only the block's share. The chip's own drop from its pads to the
TopMetal2 crossings adds to it, so the chip budget must leave the block its
3%.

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
jitter must fit within them. The two clocks need no phase relation, since
only two handshake levels cross between them, each through a two-flop
synchronizer.

Each reset may be asserted and released at any time, alone or with the
other. It is synchronized in its own domain by two flip-flops, and every
flip-flop behind it then resets synchronously. The clock of a domain must
therefore run while its reset is asserted. After ``rst_core_n`` rises, the first sample
is registered at the third rising ``clk_core`` edge. The outcome of a reset
during a register transfer is given in ``interface.rst`` (Resets).

Port timing
-----------

The block is signed off against the budgets below. Delays are measured from
the clock edge at the block's clock pin, and the last column is what remains
inside the block after the delay and the setup uncertainty.

=========================  =====  ========  ==========  ===========  ===========
ports                      mode   clock     input (ns)  output (ns)  inside (ns)
=========================  =====  ========  ==========  ===========  ===========
``adc_data``               func   clk_core  0 to 2.9                 4.03
``vel_*``, ``len_*``       func   clk_core              0 to 3.6     3.33
``reg_*``                  func   clk_reg   0 to 18     0 to 18      20.8
every port                 shift  40 ns     0 to 12     0 to 12      26.8
=========================  =====  ========  ==========  ===========  ===========

For an input, the chip must present the data no later than the maximum
input delay, and it may change it from the clock edge on. For an output,
the chip's path from the pin to its capturing flip-flop, with setup and
clock skew, must fit in the maximum output delay. The block does not change
an output before the clock edge, so the chip's own minimum delay from the
pin must cover its hold requirement.

Every input is timed as driven by ``sg13g2_buf_4`` and every output into
10 fF. The chip should drive each input from a cell at least that strong
near the pin, and buffer each output near the pin where its wire is long,
as the east outputs will be on their way to the serializer. All outputs
come straight from flip-flops, and ``adc_data`` goes straight into the input
register. Note that ``vel_word`` holds its value between strobes, 16 cycles
apart.

Scan
----

The block has 8 scan chains, with one ``scan_in`` and one ``scan_out`` bit
each. In shift mode ``scan_en`` is high and both clocks run at 25 MHz. Each
chain stays within one clock domain, and both clocks must be pulsed during
shift.

``scan_en`` is also the test enable of every clock gate. In functional mode
the chip must hold it at 0, because a high ``scan_en`` opens every gate and
the block is timed with it low. Each chain's last flip-flop reaches its
``scan_out`` through an AND gate with ``scan_en``, so ``scan_out`` stays low
in functional mode. Chain lengths come with the hand-off views once the flow
has stitched the chains.

Latency
-------

The latency is fixed at 35 ``clk_core`` cycles for every block and every
``BIN_COUNT``. It counts from the edge that registers the last sample of a
block at ``adc_data`` to the edge that presents that block's ``vel_valid``.
For example, with cycle 0 registering the first sample after a reset, the
last sample of block 10 is registered at cycle 175 and its word is
presented at cycle 210. The downstream shear controller compensates the latency as a
constant. Registers that the chip adds before ``adc_data`` or after the east
pins add to it. The word describes the 64-sample window that ends with the
block's last sample.

Views and figures
-----------------

The Makefile builds the hand-off views: GDS, LEF, Liberty, netlist, SPEF and
SDC. The outline is set at RTL freeze for 53% utilization with the macros
counted. The outline, the clock insertion delays, the timing and the
measured static drop are given in ``README.md`` and in the run records under
``runs/`` once the layout exists. Figures that rest on an abstract or
typical-only SRAM model are marked there as estimates.
