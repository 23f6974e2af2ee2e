Iligan-LDV burst processor: specification
==========================================

Iligan-LDV is the burst processor of a laser Doppler surface-speed sensor.
It takes one 8-bit two's complement sample per ``clk_core`` cycle from the
ADC, finds Doppler bursts, measures the burst frequency twice (a modulated
sliding DFT and a zero-crossing counter) and sends one velocity word every
16 cycles. A host reads and writes it through a request/acknowledge port on
``clk_reg``. It is hardened as one flat macro, ``ldv_top``, on IHP SG13G2 at
140 MHz.

This document is the specification. The reference model
(``model/ldv_model.py``) implements every rule below bit for bit, and the
testbench compares the RTL and the netlists against it. Ports, registers and
the host-visible behaviour are in ``interface.rst``.

Samples, blocks and runs
------------------------

A *sample* is the value on ``adc_data`` registered by the input stage.
Samples are grouped into *blocks* of 16. The block counter runs from the end
of a core reset, whether the block is enabled or not. When ``rst_core_n``
rises between two ``clk_core`` edges, the sample registered at the third
rising edge after it is sample 0 of the first block. Each block is taken
with the ``CTRL.ENABLE`` of its snapshot: a block taken with the enable clear
is not processed and gives no word, no log record and no capture write. A
*run* is a sequence of enabled blocks between two disabled ones.

Every setting is taken at the start of a block. A register written by the
host is *snapshotted* when the first sample of a block is registered, and
that snapshot travels with the block through the whole pipeline. So a write
is used from the first block that starts after it, by every stage, and a
block is never processed with a mix of old and new settings.

A *restart* clears the window fill counter, the phase counters and the
accumulators at the first sample of a block. It happens

* at the first block of every run,
* at the first block that uses a new ``FIRST_BIN`` value.

Within the bank, blocks are numbered from the restart, ``b = 0, 1, 2, ...``,
and sample ``n = 16 b + j`` is sample ``j`` (0 to 15) of block ``b``. The
capture and log rules below count blocks in time instead, from the core
reset (``t = 0, 1, 2, ...``), because a ``FIRST_BIN`` restart must not
renumber them. The window of
block ``b`` is the 64 samples that end with its last sample. It is *full*
when ``b >= 3``. A block with ``b < 3`` never gives a valid estimate.

At a run start (but not at a ``FIRST_BIN`` restart) the DC filter, the
energy detector and the velocity history are cleared as well.

When the enable is cleared, every block taken with the enable set is still
processed to the end: its word, log record and capture writes all come out.

Conditioner
-----------

DC removal is a first-order tracking filter with an 19-bit signed state
``dc`` (cleared at a run start):

.. code-block:: text

   e(n)    = 4 x(n) - (dc >>> 8)              (arithmetic shift, floor)
   y(n)    = e(n) saturated to [-511, +511]   (10-bit signed)
   dc     <= dc + e(n)

``e`` is never outside [-1024, +1023] and ``dc`` never leaves
[-131328, +131327], so neither wraps.

The energy detector works on whole blocks. ``E(b)`` is the sum of ``|y|``
over the 16 samples of block ``b`` (13 bits, at most 8176). The burst state
``open(b)`` follows with hysteresis:

.. code-block:: text

   open(b) = E(b) >= CLOSE_THRESHOLD   if open(b-1)
   open(b) = E(b) >= OPEN_THRESHOLD    otherwise

with ``open(-1) = 0`` at a run start. The state is kept across a
``FIRST_BIN`` restart. A *burst* is a maximal sequence of blocks of one run
with ``open = 1``.

Window
------

The window holds the last 64 values of ``y``. For each sample it gives the
window difference

.. code-block:: text

   d(n) = y(n) - y(n-64)          (11-bit signed, [-1022, +1022])

where ``y(n-64)`` reads as zero for the first 64 samples after a restart
(``n < 64``).

Spectral bank
-------------

The bank has ``BIN_COUNT`` bins (12 to 20, set in ``ldv_top``; the design
is frozen at 12). Bin ``i`` (0 to ``BIN_COUNT - 1``) computes DFT bin
``k = FIRST_BIN + i`` (``FIRST_BIN`` is 6 bits, so ``k`` is 0 to 82).
The bin step is fixed at one, because a 64-sample window has nulls at whole
bins and a wider step leaves tones between computed bins unseen.

Each bin keeps a 6-bit phase ``p = (k n) mod 64``, which is zero at the
restart sample and steps by ``k mod 64`` each sample. The twiddle table is
the 7-bit quarter-wave table ``Q``:

====  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==
q      0   1   2   3   4   5   6   7   8   9  10  11  12  13  14  15  16
Q(q)   0   6  12  18  24  30  35  40  45  49  52  56  58  60  62  63  63
====  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==

``Q(q) = round(63 sin(2 pi q / 64))``. The sine ``S(p)`` is ``Q(p)`` for
``p`` 0 to 16, ``Q(32-p)`` for 17 to 31, ``-Q(p-32)`` for 32 to 48 and
``-Q(64-p)`` for 49 to 63. The cosine is ``C(p) = S((p + 16) mod 64)``.
Both lie in [-63, +63].

Each bin has two exact 22-bit signed accumulators:

.. code-block:: text

   re <= re + d(n) C(p(n))
   im <= im + d(n) S(p(n))

At the restart sample both accumulators load the product alone (the old sum
is discarded). Because ``(k (n - 64)) mod 64 = (k n) mod 64``, a sample
leaves the window with the twiddle it entered with, so after the fill ``re``
and ``im`` are exactly the DFT of the 64 samples in the window, up to a
rotation. The largest windowed sum is 64 x 511 x 63 = 2,060,352 < 2^21, so
22 bits never wrap.

At the end of each block (after its last sample has been added) each bin
gives its magnitude

.. code-block:: text

   m = max(|re|, |im|) + (min(|re|, |im|) >> 1)     (22-bit unsigned)

Peak scan and interpolation
---------------------------

Every block, the scan picks the bin index ``ip`` with the largest ``m``;
of equal magnitudes the lowest index wins. Its neighbours are
``m_lo = m(ip - 1)`` and ``m_hi = m(ip + 1)``, read as zero beyond the band.
The peak is at a *band edge* when ``ip = 0`` or ``ip = BIN_COUNT - 1``.

The fraction is a parabolic interpolation:

.. code-block:: text

   N = m_hi - m_lo                    (signed)
   D = 2 m0 - m_lo - m_hi             (D >= |N| >= 0)
   q = floor(128 |N| / D)             (0 to 128; q = 0 when D = 0)
   frac = sign(N) q, saturated to +127

``frac`` is in 1/256 of a bin, in [-127, +127]. Because the lowest index wins
a tie, ``m0 > m_lo``, so ``frac = -128`` cannot occur, while a tie with the
upper neighbour gives exactly +128, which saturates. ``D = 0`` happens only
at a band edge with all three magnitudes zero.

The DFT frequency, in 1/256 of a bin, is

.. code-block:: text

   F = 256 (FIRST_BIN + ip) + frac     (16-bit signed)

Zero-crossing counter
---------------------

A sample is negative when ``y < 0`` (zero counts as positive). A crossing
at sample ``m`` is a change of sign from ``m - 1`` to ``m``. Over the
window of block ``b``, which starts at sample ``w = 16 b - 48``, the
crossings at ``m = w + 1`` to ``w + 63`` are counted. Position ``j = m - w``
(1 to 63) is the crossing's place in the window.

* ``count``: the number of crossings (0 to 63),
* ``first`` and ``last``: the lowest and highest ``j`` with a crossing
  (0 when there is none),
* ``span = last - first``.

The counter restarts with the window. Samples before a restart read as
zero (positive), so a crossing at the restart sample is counted when that
sample is negative, and no crossing lies before it.

A tone of ``f`` cycles per sample, which is bin ``64 f``, makes about
``2 f`` crossings a sample, so the zero-crossing frequency is
``32 (count - 1) / span`` bins.

Agreement and validity
----------------------

The two estimates agree when

.. code-block:: text

   | F span - 8192 (count - 1) |  <=  TOLERANCE span

with ``TOLERANCE`` in 1/256 of a bin (12 bits). This is the cross-multiplied
form of ``|F/256 - 32 (count - 1)/span| <= TOLERANCE/256`` and needs no
divider.

The estimate of block ``b`` is *valid* when all of these hold:

* the window is full (``b >= 3``),
* the burst is open (``open(b) = 1``),
* the peak is not at a band edge,
* ``D`` is not zero,
* ``count >= 3`` and ``span > 0`` (one crossing gives 0/0, which would pass
  any cross-multiplied test),
* the two estimates agree.

Note that the reset ``TOLERANCE`` of 64 (0.25 bin) is tighter than the two
estimates agree on a clean tone. Computed with the model for tones of
amplitude 100 from 5 to 9 bins, in steps of 0.005 bin at 16 starting phases,
over the 32 full windows of a run that starts with the tone (``FIRST_BIN``
2, ``BIN_COUNT`` 12), the fraction leaves ``F`` up to 0.28 bin (72/256) off
the tone, and the zero-crossing frequency is up to 0.16 bin off. A
``TOLERANCE`` of 102 makes every one of those blocks valid, while 64
rejects 14% of them. A tone at 7.40 bins, for example, gives ``F`` from
7.141 to 7.234 bins and is valid in 12 to 17 of its 32 windows at 64,
depending on its phase.

Velocity unit
-------------

For every block the velocity unit computes

.. code-block:: text

   fd = F - BRAGG_SHIFT                          (17-bit signed)
   v  = sign(fd) floor((|fd| FRINGE + 2048) / 4096)
   v  saturated to [-524287, +524287]            (20-bit signed)

``BRAGG_SHIFT`` (15 bits) is the Bragg-cell shift in 1/256 of a bin and
``FRINGE`` (16 bits) the fringe constant, so ``v`` is rounded half away from
zero. The sign of the word velocity is the direction of travel (bit 20), so
a velocity that rounds to 0 reads as positive.

Dropouts are carried by holding the last measured velocity. The history is
``last_v``, a flag ``have_last`` and a gap counter ``gap``:

==================================  ===============  =========  ==============================================
case                                word velocity    kind       history
==================================  ===============  =========  ==============================================
estimate valid                      ``v``            measured   ``last_v = v``, ``have_last = 1``, ``gap = 0``
invalid, ``have_last`` and          ``last_v``       predicted  ``gap = gap + 1``
``gap < GAP_LIMIT``
otherwise                           0                dropout    ``have_last = 0``
==================================  ===============  =========  ==============================================

The history is cleared at a run start and kept across a ``FIRST_BIN``
restart.

Length is integrated in a 48-bit signed register ``LENGTH``, which adds the
word velocity of every word and wraps. ``LENGTH`` and the pending pulse
count are cleared only by a core reset, not at a run start. The length pulses divide it by a
power of two: with ``s = min(LENGTH_SHIFT, 47)``, each word adds
``delta = (LENGTH_new >>> s) - (LENGTH_old >>> s)`` to a signed pending
count (saturated to [-32767, +32767]).

Outputs
-------

Every block of a run gives one velocity word on ``vel_word`` with a
one-cycle ``vel_valid``:

=======  ==========================================================
bits     field
=======  ==========================================================
19:0     word velocity, 20-bit signed
20       direction, 1 when the word velocity is negative
21       measured
22       predicted
23       dropout
24       burst open (``open(b)``)
31:25    word sequence number, low 7 bits
=======  ==========================================================

``vel_word`` holds its value between strobes.

The latency is fixed at **35** ``clk_core`` cycles for every block and every
``BIN_COUNT``. It counts from the edge that registers the last sample of a
block at ``adc_data`` (edge 0) to the edge that presents that block's
``vel_valid``. The word sequence number counts words from a core reset.

The pending length count ``P`` is updated at every edge. A pulse is
issued at an edge when ``P`` (before the edge) is not zero and ``len_pulse``
is low: ``len_pulse`` rises for one cycle, ``len_dir`` is set to 1 for a
negative ``P`` (0 for positive) and the step is one towards zero. At the
edge that presents a word, that word's ``delta`` is added as well, so
``P <= sat(P - step + delta)``. ``len_dir`` holds its value between pulses. So
pulses come at most every other cycle, eight a block, and ``LENGTH_SHIFT``
must be chosen so that ``|v| < 8 2^s`` for the pulses to keep up.

Capture
-------

The four capture SRAMs form a ring of 1,024 words (4,096 samples). Word
address ``a`` (10 bits) is word ``a[7:0]`` of SRAM ``a[9:8]``. A word holds
four consecutive raw samples, the first in bits 7:0.

The raw samples reach the writer through a delay line of 128 samples, so
each block's fate is decided when it leaves the delay, with the verdicts of
the five blocks after it already known. Block ``t``, whose first sample is
registered at cycle ``16 t``, leaves the delay at cycle ``16 t + 128``. The
verdict of block ``t + 5`` is known from cycle ``16 t + 121`` and that of
``t + 6`` only from ``16 t + 137``, so the lookahead is exactly five blocks.
Block ``t`` of a burst is *kept* when some block ``t'`` of the same burst
with ``t' <= t + 5`` has a valid estimate. The delay line shifts one word
every four cycles, whether the block in it is enabled or not.
A kept block is written as four words, one every four cycles. Each word goes
to the write pointer, which advances by one with each word written and wraps
from 1023 to 0. Nothing else is written, so kept data is only ever
overwritten, oldest first, by later kept blocks.

The hold bit ``CTRL.CAPTURE_HOLD`` is a setting like the others, taken with
each block. For a block taken with the hold set:

* if the block before it (in time, a disabled block counting as not
  written) was not written, capture stops at once;
* otherwise writing goes on while the blocks are kept, for at most 64
  blocks (256 words, a quarter of the ring) counting the first block taken
  with the hold set, so blocks ``H`` to ``H + 63`` may be written and
  ``H + 64`` is not; capture stops at the first block that is not written.

A burst ends at a run boundary, but not at a ``FIRST_BIN`` restart.

Once stopped, nothing is written and ``STATUS.CAPTURE_STOPPED`` is 1, until
a block taken with the hold cleared leaves the delay. The hold decision is
taken for every block in time, disabled blocks included, in the cycle in
which the block leaves the delay. A disabled block is never written, so a
hold set while ``CTRL.ENABLE`` is clear stops capture, and a hold cleared
while it is clear releases the stop. Both edges of
``CAPTURE_STOPPED`` come when the deciding block leaves the delay, up to 144
cycles after the write that set or cleared the hold, so the host waits for
the bit before it reads a stopped ring. ``CAPTURE_POINTER`` always gives
the next word to be written, so a read while a block is being written can
return a value that is not a multiple of four (0x0E1, for example).
``STATUS.CAPTURE_WRAPPED`` is set when the pointer wraps from 1023 to 0 and
is cleared only by a core reset.

Log
---

Every word also gives a 128-bit log record, written to the two log SRAMs
at one address (low half in ``u_log_sram0``, high half in ``u_log_sram1``),
in a ring of 256 records. ``LOG_POINTER`` is the next record to be written.
With ``CTRL.LOG_HOLD`` taken with the block, the record is not written, and
``STATUS.LOG_STOPPED`` gives the hold of the newest word.
``STATUS.LOG_WRAPPED`` is set when the pointer wraps from 255 to 0 and is
cleared only by a core reset. The sequence number counts on while held, so
the host sees the gap.

=========  ======  ============================================
word       bits    field
=========  ======  ============================================
0          31:0    word sequence number
1          31:0    the velocity word
2          15:0    ``F``
2          21:16   ``count``
2          27:22   ``span``
2          28      valid
2          29      band edge
2          30      ``D`` zero
2          31      fewer than three crossings or ``span = 0``
3          9:0     capture pointer after the decisions of blocks up to ``t - 6``
3          14:10   ``ip``
3          31:15   ``m0`` bits 21:5
=========  ======  ============================================

Pipeline
--------

Edges count from the input register of a block's last sample.

===========  ====================================================
edge         stage
===========  ====================================================
0            input register
1            DC removal, ``y``
2            window difference ``d``, energy sum
3            broadcast copies of ``d``, registered twiddles
4 to 5       two-stage multiply
6            accumulate (the bank's only loop)
7 to 8       absolute values, then magnitude, at the block end
9 to 12      peak tree and neighbour select
13 to 22     interpolation set-up and serial divide
23 to 26     frequency, cross-multiplied agreement, validity
27 to 31     shift removal, fringe scaling, rounding, dropouts, length
32 to 35     word format, two transport registers, output register
===========  ====================================================

Clocks and resets
-----------------

``clk_core`` runs the datapath, the SRAMs and the registers. ``clk_reg``
runs only the host port. The two are asynchronous. Each reset is
asynchronous at its pin and synchronized in its own domain by two
flip-flops; every flip-flop then has a synchronous reset. The minimum
lengths are 8 ``clk_core`` cycles for ``rst_core_n`` and 4 ``clk_reg``
cycles for ``rst_reg_n``. A reset never makes an access happen twice or
leaves a transfer half done (``interface.rst`` gives the outcome in each
cycle of a transfer).

Clock gating is by ``ldv_clock_gate`` on every register group that does not
load each cycle. Each gate's enable is ORed with its domain's synchronized
reset, so that the synchronous reset gets its clock edge, and its test
enable is ``scan_en``. The conditioner, window and bank are gated as a whole
once the last block of a run has left the bank.

Every block moves through the pipeline with a few control flags (sample
valid, block first and last, enable, restart), which are never clock-gated.
The data registers of the conditioner, window and bank are gated as a whole
and stay clocked until the last enabled block has left the bank, so a
disabled block never freezes half-way and a later enable cannot release a
stale block-end marker.

Floorplan
---------

The outline is a rectangle twice as wide as tall. The six SRAMs sit in two
rows along the north and south edges with their pins facing the logic band
between them, and samples flow west to east.

==================  ================  ===========  ==========================
place               macros            orientation  size (um)
==================  ================  ===========  ==========================
north-west corner   CAP0, CAP1        R0           416.64 x 118.78 each
south-west corner   CAP2, CAP3        MX           416.64 x 118.78 each
north-east corner   LOG0              R0           784.48 x 118.78
south-east corner   LOG1              MX           784.48 x 118.78
==================  ================  ===========  ==========================

Each SRAM row is 2 x 416.64 + 784.48 = 1,617.76 um long, so a die of about
1,900 um leaves a gap of about 280 um between CAP1 and LOG0 (north) and
between CAP3 and LOG1 (south). The north gap holds the register port pins
and ``ldv_host_port``, the south gap the clock, reset and scan pins. The
west edge carries ``adc_data`` and the east edge ``vel_word``, ``vel_valid``,
``len_pulse`` and ``len_dir``, on Metal3. North and south pins are on Metal2
or Metal4.

Each SRAM's read flip-flops, one on every ``A_DOUT`` pin, and the
registers that drive only that SRAM's pins are placed in front of their
pins, in a strip 40 um deep beyond the pin halo (``SRAM_STRIP_DEPTH``).
They are put there by query before global placement and held while the
rest is placed around them, then legalized. Placed freely, a read
flip-flop stood 280 um from its pin (run r09), more than the SRAM output
can drive. The capture SRAMs share their write word, address and enables,
so those registers are left to the placer, and their nets are buffered for
the transition limit. The bank fills the middle of the band, the input stage, conditioner,
window, zero-crossing counter and capture delay its west end, and
interpolation, agreement, velocity and output its east end. Each SRAM keeps
a halo of about 20 um on its pin side, and the narrow channel between
side-by-side macros holds no standard cells.

The macros take 4 x 49,489 + 2 x 93,181 = 384,318 um2.

The first estimate of the block was about 33,000 standard cells as placed,
with 16 bins in the bank. The RTL is frozen at ``BIN_COUNT`` 12, the
smallest the architecture allows and so the nearest to that estimate, and
it still comes to 47,397 logic cells after synthesis and 56,545 placed
cells (run r12). That is the planned size from the freeze on, 1.7 times the
estimate. The bank alone takes 29,264 logic cells (about 2,430 a bin),
close to the whole of the estimate.

The tables below split the logic by unit. ``scripts/unit_size.sh`` writes
them from two syntheses of the frozen RTL: the flow's own flat one, and one
that keeps every module as its own level, made for this table only. In the
flat netlist ABC names its gates afresh, so a gate is counted with the unit
whose registers take most of its fanout. Clock gates and synchronizers have
their own row. Keeping the hierarchy costs 7,763 cells (16%), because logic
is no longer optimized across unit boundaries, so the flat column is the
one that adds up to the flow's figures. Every figure is before scan
replacement.

====================================================  ========  ==========  ========  ==========  ======
synthesis                                             hierarchy kept        flat, by cone
----------------------------------------------------  --------------------  --------------------  ------
unit                                                     cells  area (um2)     cells  area (um2)   share
====================================================  ========  ==========  ========  ==========  ======
spectral bank (ldv_bank, 12 x ldv_bin)                  33,946     415,931    29,264     374,481   52.8%
of which one bin (ldv_bin and its twiddle)               2,821      34,340     2,431      30,887    4.4%
window (ldv_window)                                        811      33,637       752      33,104    4.7%
conditioner and input stage                                957      19,015       842      17,845    2.5%
capture with its 128-sample delay                        2,659      74,871     2,638      74,697   10.5%
log (ldv_log)                                              627      16,442       452      14,432    2.0%
peak scan (ldv_peak)                                     3,038      41,660     2,614      37,834    5.3%
interpolation (ldv_interp)                               2,012      22,375     1,415      17,805    2.5%
zero crossings and agreement                             3,170      47,421     2,744      43,351    6.1%
velocity and output                                      6,729      83,110     5,655      75,472   10.6%
registers and host port                                  1,109      18,627       919      16,712    2.4%
clock gates and synchronizers                              102       3,244       102       3,241    0.5%
logic after synthesis, before scan                      55,160     776,335    47,397     708,973  100.0%
SRAM macros, not counted above                               6     384,315         6     384,315
====================================================  ========  ==========  ========  ==========  ======

Synthesis maps with ABC's area script but without its buffering step
(``flow/synth.tcl``), so the synthesized netlist holds only what the flow
keeps: 47,415 cells with the six SRAMs (run r12). With ABC's buffering it
held 96,594, and the floorplan removed 49,017 buffers again. From synthesis
to the placed design the flow replaces every flip-flop with its scan
version, places tie cells shared by up to eight loads, builds the clock
tree, buffers for fanout, slew and hold, and inserts antenna diodes. Fill
and decap cells are not counted.

====================================================  ========  ==========
flat flow                                                cells  area (um2)
====================================================  ========  ==========
logic after synthesis, before scan                      47,397     708,973
scan swap, 7,138 x 14.52 um2                                      +103,609
added after synthesis                                   +9,148    +161,382
of which logic (scan-out gates, sizing)                     +8        +689
of which tie cells                                      +1,748     +12,686
of which clock tree cells                               +2,504     +97,341
of which repair buffers and hold delay cells            +4,801     +50,192
of which antenna diodes                                    +87        +474
placed, without fill                                    56,545     973,964
SRAM macros, not counted above                               6     384,315
====================================================  ========  ==========

The outline was sized at the freeze from the floorplan of run r02, which
holds 820,328 um2 of standard cells. A core with a 10 um margin at 53%
utilization, twice as wide as tall, then gives a die of 2,160 x 1,080 um
(2,332,800 um2) and a core of 2,139.84 x 1,058.4 um at 53.2%.

Changes after the freeze, each with its reason:

- cb615fa: the capture unit registers the word that a host read selects
  from its four read flip-flops, and raises ``read_done`` a cycle later.
  Reason: runs r06 and r08, where the selection and about 800 um of wire
  to the register block missed setup at the slow corner by 0.10 and
  0.64 ns. A capture read now takes one more ``clk_core`` cycle inside the
  core; the host sees no change beyond 7 ns on a transfer of about nine
  ``clk_reg`` cycles. The outline stays as sized (33 more flip-flops).

The RTL of releases 1.0 and 1.1 is that of cb615fa. Everything changed
after it is in the implementation: the SRAM strips, synthesis without
ABC's buffers, the transition limit, hold repaired to 0.15 ns through the
whole flow, decap cells, and an ECO that splits nets that the antenna
diodes take over the fanout limit (runs r11 and r12). Release 1.1 places
the decaps before detailed routing, so the layout is routed once, and the
ECO routes again only the nets that its repairs touched (run r13).

Power grid
----------

The Metal1 rails run east to west, and so does Metal5, so Metal5 straps
over the logic would never cross a rail. The rails are therefore tied by via
stacks straight to TopMetal1 straps, which run north to south over the whole
die and are the block's supply pins (``VDD``, ``VSS``). Metal5 straps are
laid only over the two SRAM rows, as a macro grid across the SRAMs' Metal4
supply pins (``VDD!``, ``VDDARRAY!``, ``VSS!``), with a pitch and offset that
suit the R0 and the MX row. Nothing is drawn on TopMetal2, which belongs to
the chip. The static drop limit is 3% on each rail, fed where the chip's
TopMetal2 grid crosses the TopMetal1 straps.

Decap cells (``sg13g2_decap_8`` and ``sg13g2_decap_4``) fill the free
sites within about 20 um of every clock driver and every register of the
bank. They are placed on the global routes, just before detailed routing
(``PRE_DETAIL_ROUTE_TCL``). Filled in after routing, as plain fill is, a
decap's Metal1 finger can come 0.165 um from the Metal1 pad of a Via1 that
the router has put at the edge of the next cell, against the 0.18 um of
rule M1.b. The cells are clean alone and in every abutment, and with the
router working around them the rule holds. The ECO takes out the decaps
where its new cells go, and only those.

Clocking and timing budget
--------------------------

At the slow corner (1.08 V, 125 C) the ``clk_core`` period of 7.142 ns
loses 0.21 ns of setup uncertainty and 5% of derate on cells and nets,
about 6.6 ns of usable path, or 12 to 15 gate levels after a scan
flip-flop's 0.45 ns clock-to-output. The RTL splits every longer path.

The SRAMs' clock-to-output is 5.15 to 5.3 ns at the slow corner, so every
``A_DOUT`` goes straight into a flip-flop next to the pins. The SRAM clock
pins are clocked ahead of the register mean, on a buffer branch of their
own that the flow builds for a lead of 0.8 ns at the slow corner on
placement estimates (``SRAM_CLOCK_LEAD``).

The lead the SRAM paths need follows from their four classes. A longer
lead gives time to the read path (``A_CLK`` to ``A_DOUT`` to the read
flip-flop) and to hold at the SRAM inputs, where the address and data are
launched by a register after the SRAM's edge. It takes the same time from
setup at the SRAM inputs and from hold on the read path. So the lead may
fall by the smaller of the read setup and input hold slacks, and rise by
the smaller of the input setup and read hold slacks, before a path fails.
On the extracted layout of run r13 (``scripts/sram_lead.tcl``, sign-off
parasitics) the six SRAMs give:

=======  =================  ==========================  ===================
corner   built lead (ns)    lead the paths allow (ns)   bound by
=======  =================  ==========================  ===================
slow     0.629 to 0.777     0.551 to 4.341              input hold, input setup
typical  0.439 to 0.535     0.348 to 2.886              input hold, read hold
fast     0.331 to 0.399     0.237 to 1.748              input hold, read hold
=======  =================  ==========================  ===================

The window is the one that all six SRAMs share (the highest lower edge and
the lowest upper edge). Every built lead lies inside it, and inside its own
SRAM's window with at least 0.151 ns to spare (CAP2 at the fast corner, bound by
hold on ``A_DIN``). The 0.8 ns is therefore the flow's aim, not a
requirement. The built lead shrinks from the slow to the fast corner with
the buffer delay it is made of, and hold on the SRAM data inputs is what
bounds it from below at every corner.

Data transitions are limited to 1.1 ns in both modes, about 15% of the
``clk_core`` period. A slower edge costs the gate it drives a large part
of its own delay and leaves the net open to coupling noise. The kit's
2.507 ns is only the range of its tables. The SRAM inputs keep their own
Liberty limit of 0.595 ns. The flow repairs slew to 20% under the limit
after placement, after the clock tree and after global routing, because
extracted wires read slower than the estimates, and the ECO buffers what
still reads over 0.95 ns once the layout is extracted, and every SRAM input
over 0.5 ns. A net that the ECO itself creates has no extracted wire yet,
so its slew reads as a bare pin's. In r12 a hold delay cell that the ECO
put in front of ``LOG0/A_DIN[5]`` drove the pin over its wire at 0.568 ns,
and no step of the ECO saw it. Since r13 every SRAM input whose driver the
ECO creates gets an ``sg13g2_buf_2`` of its own just outside the pin halo,
and the own checks hold every SRAM input under 0.5 ns at the slow corner
on the sign-off's parasitics (``scripts/sram_inputs.tcl``).

Port budgets count from the mean clock arrival at the registers. The ADC
input has 7.142 - 2.9 - 0.21 = 4.03 ns inside the block, the east outputs
3.33 ns, and the register port 20.8 ns of its 40 ns period.

Releases
--------

Both releases are the frozen RTL with the one change listed under
Floorplan. Release 1.0 was laid out by run r12 and release 1.1 by run r13,
which places the decaps before detailed routing and routes again in the
ECO only what its repairs touched. Sizes and margins as built, on the
extracted layout:

============================  =========================  =======================  ==========================
item                          derived                    release 1.0 (r12)        release 1.1 (r13)
============================  =========================  =======================  ==========================
outline                       2,160 x 1,080 um, 53%      2,160 x 1,080 um         2,160 x 1,080 um
placed cells                  33,000 first estimate      56,545, 973,964 um2      56,573, 974,180 um2
synthesized cells             only what the flow keeps   47,409                   47,409
``clk_core`` setup, slow      at least 0                 +0.702 ns                +0.567 ns
hold, every corner            0.15 ns in the flow        +0.104 ns (fast, shift)  +0.117 ns (fast, shift)
data transition               1.1 ns, SRAM inputs 0.595  SRAM input 0.568 ns      worst SRAM input 0.367 ns
SRAM read flip-flop distance  in front of the pin        ``A_DOUT`` 69 to 86 um   ``A_DOUT`` 69 to 86 um
SRAM clock lead, slow         inside the paths' window   0.630 to 0.781 ns        0.629 to 0.777 ns
decap cells                   near clock drivers, bank   31,767                   31,482
nets routed again by the ECO  only what it touched       15,205 (all destroyed)   562
static drop                   3% a rail                  0.158% (1.89 mV)         0.148% (1.78 mV)
============================  =========================  =======================  ==========================

Release 1.2 (run r14) adds the word counters of ``interface.rst`` as a
functional ECO on release 1.1's final database, with the RTL change as a
patch in ``eco/``. Each counter registers whether its low byte and its
whole value are all ones. A count changes only at a word, and words are 16
cycles apart, so the carry runs through eight bits, and the counter paths
meet 7.142 ns where the 16-bit chain missed by 0.33 ns. The ECO added 845
cells, moved none, and routed 2,195 nets again. Setup at the slow corner
is +0.184 ns and hold +0.115 ns (``runs/r14_release.rst``).

Release 1.3 has release 1.2's RTL with the conditioner's saturation at
``e = -512`` mended, laid out anew from synthesis with the flow of release
1.1 and the pins of ``flow/ldv_top.pins.tcl`` (runs r21 and r22). Release 2.1 is
the 175 MHz grade of the same RTL (The 175 MHz grade).

The 175 MHz grade
-----------------

The grade (release 2.1) has the function, ports, outline and pins of the
140 MHz build and closes ``clk_core`` at 175 MHz (5.714 ns) at the slow
corner. Every other target stays as this document gives it, and the grade
is a level of its own, ``ldv_top_175``, with its own SDC of each mode
(``flow/ldv_top_175.func.sdc``, ``flow/ldv_top_175.shift.sdc``), built
beside the 140 MHz build from the same sources. The derivation below was
made on release 1.2, whose logic differs only in the conditioner's
saturation at ``e = -512``. Figures for release 1.2 at the new
period come from run r15, which timed release 1.2's final layout under the
grade's SDC with r14's sign-off parasitics (``runs/r15_read.rst``). The
Liberty figures are printed by ``scripts/liberty_figures.py``.

The grade keeps from the 140 MHz build everything that the chip sees, so
the chip takes either grade in the same place:

=============  ===================================================================
item           kept from the 140 MHz build
=============  ===================================================================
function       ``rtl/`` with ``eco/release_1.2.patch``, its model and testbench
outline        2,160 x 1,080 um, core 2,139.84 x 1,058.4 um
pins           every port on the same edge, layer and place, in the same order
               (``flow/ldv_top.pins.tcl``), held by the frozen check against
               the 140 MHz build's routed database
SRAMs          the six macros at the places and orientations of the Floorplan
               table, with their halos and read flip-flop strips
floorplan      pin sides, keep-outs and the power grid of this document
=============  ===================================================================

Everything from synthesis on is built again for the period.

The grade's bench
~~~~~~~~~~~~~~~~~

The bench of both builds (``tb/ldv_tb.v`` with its patch) schedules each
configuration write of a case for cycle 16 x block + 1 and expects the
core to take it with the next block, as every setting is taken
(``doc/interface.rst``, Hold bits). The host raises the write at the first
``clk_reg`` edge at or after that cycle, and the port registers the
request level one ``clk_reg`` edge later, so the core sees the request up
to two ``clk_reg`` periods (80 ns) after the target: 11.2 cycles at
7.142 ns, 14.0 at 5.714 ns. With the synchronizer and the access, a write
at 5.714 ns can be performed after its block has ended, and every word
after it then comes a block later than the bench expects. The first write
of each case also starts after its target, since the power-up core reset
of 28 cycles has ended before the ``clk_reg`` edge that the host waits
for. The locked bench therefore fails at every period of 6.5 ns and under
on the unchanged RTL (runs r16 and r19).

The grade's bench, ``tb/ldv_tb_175.v``, is made from it by ``make
source`` with ``eco/bench_175.patch``, which changes two things:

- each write's target moves ahead by ``write_lead``, the cycles by which
  two ``clk_reg`` periods exceed 11.2 cycles (3 at 5.714 ns);
- with a lead, the power-up core reset lasts 228.6 ns (40 cycles at
  5.714 ns) in place of 28 cycles, so that the host raises block 0's
  write at the first ``clk_reg`` edge after the release.

At 7.142 ns both vanish, and the logs are those of the locked bench to the
line. Every check, case and figure stays. The grade signs off with its
bench at 5.714 ns, so that the workload's power is the grade's, and keeps
the locked bench as an extra bench at 7.142 ns on the same RTL
(``signoff/ldv_top_175.toml``).

The cycle at 5.714 ns
~~~~~~~~~~~~~~~~~~~~~

At the slow corner the period loses 0.21 ns of uncertainty and 5% of
derate. The scan flip-flop ``sg13g2_sdfrbpq_1`` takes 0.344 ns from clock
to output into 0.01 pF and needs 0.392 ns of setup behind a 0.2 ns edge
(clock edge 0.05 ns). A two-input gate of ordinary drive (``nand2_1``,
``nor2_1``, ``a21oi_1``, ``o21ai_1``, ``xnor2_1``) at fanout four with its
wire, a 0.3 ns edge into 0.025 pF, takes 0.32 to 0.42 ns, 0.375 ns on
average.

===========================================  ========  ========
slow corner (ns)                             7.142     5.714
===========================================  ========  ========
period less 0.21 uncertainty, over 1.05      6.602     5.242
less clock to output and setup (0.736)       5.866     4.506
loaded gate levels at 0.375 ns               15.6      12.0
===========================================  ========  ========

A cycle holds 12 loaded gate levels, or 11 once a level of fanout
buffering is counted. On release 1.2 the worst failing paths of the bank
and the conditioner carry 21 to 25 cells, 3 to 6 of them fanout buffers
(``buf_1``, ``buf_2``) on broadcast and restart nets that take 1.3 to
2.0 ns, and the word counters 12 weak gates at 0.43 ns each (r15). So the grade synthesizes
for 5.714 ns, and fanout trees are counted as levels. The accumulator
loops keep +0.717 ns on release 1.2 at the new period (bin 10,
``acc_re``).

SRAM clock lead
~~~~~~~~~~~~~~~

The lower edge of the lead window is the larger of two bounds. The read
needs the SRAM's clock to output with 5% derate, the read flip-flop's setup
and the uncertainty within one period plus the lead. At the slow corner
that is 1.05 x 5.200 + 0.352 + 0.21 - 5.714 = 0.31 ns, plus about 0.33 ns
for the clock tree of release 1.2: the read flip-flops' early clock comes
0.24 ns before the register mean and the SRAM's late clock 0.09 ns after
its own midpoint. The read therefore asks for about 0.64 ns, and r15
measures 0.55 to 0.61 ns. Input hold asks for the SRAM's hold (0.80 to
0.98 ns at the slow corner on ``A_ADDR`` and ``A_DIN``) and 0.05 ns, less
the shortest launch into the pin (about 0.76 ns of clock to output and
input buffers), plus the clock terms, which comes to 0.41 to 0.55 ns
whatever the period. At 7.142 ns the read bound lay 1.428 ns lower and the
input hold set the edge. At 5.714 ns the read sets it at the slow corner,
while at the typical and fast corners the read keeps over 2 ns and the
input hold still sets it.

The upper edge comes from the SRAM input setup (up to 0.49 ns, ``A_MEN``
and ``A_WEN`` at the slow corner) and moves down with the period by
1.428 ns, to 2.92 ns at the slow corner. At the typical and fast corners
the read hold, which the period does not move, comes first.

========  ====================  ============================  ============================  ===================
corner    SRAM clock to output  lower edge                    upper edge                    release 1.2 lead
========  ====================  ============================  ============================  ===================
slow      5.18 to 5.20 ns       0.611 ns, read setup          2.915 ns, input setup         0.635 to 0.783 ns
typical   3.08 to 3.10 ns       0.338 ns, input hold          2.870 ns, read hold           0.443 to 0.539 ns
fast      1.90 to 1.91 ns       0.231 ns, input hold          1.737 ns, read hold           0.334 to 0.402 ns
========  ====================  ============================  ============================  ===================

The edges are the ones that all six SRAMs share, measured on release 1.2
at 5.714 ns (r15, ``scripts/sram_lead.tcl``). Release 1.2's lead lies
inside at every corner, but the read of CAP2 keeps only 0.042 ns at the
slow corner. The grade should build the lead at about 0.9 to 1.0 ns at the
slow corner, which leaves about 0.3 ns to the read edge and 1.9 ns to the
input setup edge. Scaled between corners as release 1.2's lead scales
(0.69 typical, 0.52 fast), that is 0.62 to 0.69 ns typical and 0.47 to
0.52 ns fast, well inside both windows. The read setup slack of every SRAM
is reported at each corner.

Ports, crossings and transitions
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The port budgets are absolute, so the time left inside the block shrinks
by the 1.428 ns that the period loses.

===================================  ===================================  ====================
port                                 inside the block at 5.714 ns         release 1.2 (r15)
===================================  ===================================  ====================
west inputs (``adc_data``)           5.714 - 2.9 - 0.21 = 2.604 ns        +0.974 ns
east outputs (``vel_*``, ``len_*``)  5.714 - 3.6 - 0.21 = 1.904 ns        +0.595 ns
north register port (``clk_reg``)    40 - 18 - 1.2 = 20.8 ns, unchanged
===================================  ===================================  ====================

The scan ports of ``clk_core`` have the west and east budgets in mode
``func``. The crossings between the clocks are bounded as follows, each
with its reason in the SDC:

============================================  ==================  ==============================================
path                                          bound               reason
============================================  ==================  ==============================================
``clk_reg`` to ``clk_core``                   5.714 ns            the request level enters a two-flop
                                                                  synchronizer
held request words (address, write flag,      11.428 ns, two      they change only at the ``clk_reg`` edge that
data) to ``clk_core``                         periods             raises the request level, and are read at the
                                                                  second ``clk_core`` edge after the
                                                                  synchronizer's first stage has taken it, or
                                                                  later
``clk_core`` to ``clk_reg``                   40 ns               the acknowledge level enters the port's
                                                                  synchronizer, and the response word is read
                                                                  after it
``rst_core_n``, ``rst_reg_n``                 5.714 ns, 40 ns     asynchronous at the pin, into the two-flop
                                                                  reset synchronizer
============================================  ==================  ==============================================

The bound on the held words is new in the grade. Under one period the
response word of release 1.2 would miss by 1.08 ns, and under two it reads
+4.639 ns (r15). It rests on the handshake, so it needs a proof that the
words are held for those edges.

Data transitions are limited to 15% of the period, 0.857 ns, in both
modes. The flow repairs to 20% under it (0.686 ns), and the SRAM inputs
keep their 0.595 ns Liberty limit and the own check's 0.5 ns. Release 1.2
has 60 pins over 0.857 ns, worst 1.001 ns, and all but 16 of them lie in
the word counter ECO's cones (r15).

Core reset tree
~~~~~~~~~~~~~~~

The synchronous core reset leaves ``u_reset_sync_core.stage2`` and reaches
the D logic of 1,755 flip-flops and, ORed with their own enables, the
enables of 85 of the 91 ``clk_core`` clock gates, which clock 6,961 of the
7,192 flip-flops (r15). The first sample after a reset is fixed at the third edge, so
the reset cannot be pipelined, and every load must have it within the
cycle after stage2's edge. Release 1.2 leaves its 1,607 loads to the
repair steps' buffers, 305 cells (280 of them ``buf_1``) up to ten deep,
and the log record gate's enable misses 5.714 ns by 1.244 ns (r15). The
grade builds the distribution in the flow, after global placement, as
two branches from stage2: a short branch for the loads whose cone reaches
a clock gate enable (58 on release 1.2), and a tree of clusters of at most
seven loads, split by position, for the flip-flop loads (1,549).

A load's limit counts from the stage2 clock edge at the slow corner. The
capturing clock (early) may run ahead of stage2's (late), by up to
1.48 ns at a gate, which takes its clock above its own subtree, and up to
0.54 ns at a flip-flop (r15). The gate needs 0.32 ns of setup at the
edges it sees, and the flip-flop 0.39 ns. So the reset and the logic
behind its load share

- (5.714 - 0.21 - 0.32 - 1.48) / 1.05 = 3.53 ns at a gate enable, and
- (5.714 - 0.21 - 0.39 - 0.54) / 1.05 = 4.36 ns at a flip-flop.

We give the reset 1.3 ns and 2.0 ns of these. That leaves 2.2 ns for the
OR with the enable and the enable's own fanout to its gates, and 2.4 ns
for the D logic behind a flip-flop load, about six loaded levels each.

======================  ========================  ==========  =================================  =========================
loads                   built (estimate)          budget      release 1.2 needs it by (r15)      release 1.2 has it at
======================  ========================  ==========  =================================  =========================
gate enable loads       1.0 ns: clock to output,  1.3 ns      1.884 ns at the tightest load      1.974 to 4.103 ns
                        ``buf_16``, ``buf_8``                 (``_78693_``, 20 gates behind it)
flip-flop data loads    1.6 ns: clock to output,  2.0 ns      3.256 ns at the tightest load,     1.286 to 4.327 ns
                        four buffer levels                    4.628 ns at the median
======================  ========================  ==========  =================================  =========================

The flip-flop tree needs four buffer levels below stage2, since 1,549
loads at eight a net lie between 8^3 = 512 and 8^4 = 4,096. A buffer
of the tree takes 0.21 to 0.26 ns at eight loads (``buf_8`` and
``buf_4``), and the levels that span the die add up to about 0.4 ns of
wire. Both built figures are estimates from the Liberty and release 1.2's
wire, to be measured on the grade.

As built in run r18 (``flow/reset_tree.tcl``, measured by
``scripts/reset_arrival.tcl`` with the sign-off parasitics), the tree
takes the reset before the repair steps buffer it, so its loads are the
netlist's: 9 gates whose cones reach gate enables and 1,456 others, on
332 buffers. The gate branch reaches its loads by 0.910 ns, inside its
1.3 ns. The flip-flop branch reaches them by 2.310 ns, 0.31 ns over its
2.0 ns, mostly in the wire of the levels that span the die. The paths
behind the loads still keep +0.615 ns into the gate enables and
+1.821 ns into flip-flop data at 5.714 ns.

A load added later, by an ECO, joins the nearest leaf of the flip-flop
tree that has room under the fanout of eight, never the nearest net and
never the gate branch unless its cone reaches a gate enable. Every leaf is
built with room for at least one more load. One more load of 0.01 pF costs
a leaf buffer 0.006 ns (``buf_8``) to 0.012 ns (``buf_4``) at the slow
corner. The budgets stand 0.4 ns above the built flip-flop tree and 0.3 ns
above the built gate branch, and that is the room for late loads. The ECO
of release 1.2 took 0.383 ns from its worst path (r15), 0.258 ns of it in
the tree, where its loads hung on the nearest nets, some of them on the
branch to the record gate's load, and 0.124 ns in the cone behind that
load. The room covers the tree's part on both branches, and with the gate
enable loads on a branch of their own a flip-flop load cannot slow them at
all.

Size
~~~~

The cell ceiling stays at 66,000. Release 1.2 places 57,118 cells, so the
grade has 8,882 (15.5%) for upsizing, buffering and its repairs, and the
reset tree takes about as many buffers as the 305 it replaces. The
outline is fixed, so whatever the flow adds raises the utilization from
release 1.2's 60.4% (982,900 um2 of standard cells without decap and fill
and 384,315 um2 of SRAM in the core of 2,264,806 um2), and the flow adds
only what timing needs. Power grows with the clock, to about 74 mW on the
workload at the typical corner (59.29 mW in r14, times 1.25), and the
static drop to about 0.18% against the 3% limit. Both are estimates
scaled from release 1.2, not measurements.
