Iligan-LDV interface
====================

This is what is seen at the ports and registers of ``ldv_top``. Formats and
rules of the datapath are in ``plan.rst``.

Ports
-----

======  ==============  ===  =====  ==========  =========================================
edge    port            dir  width  clock       meaning
======  ==============  ===  =====  ==========  =========================================
west    ``adc_data``    in   8      clk_core    sample, two's complement, every cycle
east    ``vel_word``    out  32     clk_core    velocity word (``plan.rst``, Outputs)
east    ``vel_valid``   out  1      clk_core    one-cycle strobe, one for each block
east    ``len_pulse``   out  1      clk_core    one-cycle pulse for each length quantum
east    ``len_dir``     out  1      clk_core    direction of the last length pulse
north   ``reg_req``     in   1      clk_reg     request, held until ``reg_ack`` rises
north   ``reg_write``   in   1      clk_reg     1 for a write
north   ``reg_addr``    in   12     clk_reg     32-bit word address
north   ``reg_wdata``   in   32     clk_reg     write data
north   ``reg_ack``     out  1      clk_reg     acknowledge, held until ``reg_req`` falls
north   ``reg_rdata``   out  32     clk_reg     read data, valid while ``reg_ack`` is high
south   ``clk_core``    in   1                  140 MHz
south   ``clk_reg``     in   1                  25 MHz, asynchronous to ``clk_core``
south   ``rst_core_n``  in   1      async       core reset, active low
south   ``rst_reg_n``   in   1      async       register port reset, active low
south   ``scan_en``     in   1                  scan shift enable and clock-gate test enable
south   ``scan_in``     in   8                  one bit for each scan chain
south   ``scan_out``    out  8                  one bit for each scan chain, low unless ``scan_en``
======  ==============  ===  =====  ==========  =========================================

Every functional output comes from a flip-flop with no logic after it,
only a port buffer and, on some bits, a hold delay cell.

Register port
-------------

A transfer is a four-phase handshake in ``clk_reg``:

1. The host sets ``reg_write``, ``reg_addr`` and (for a write)
   ``reg_wdata``, and raises ``reg_req``. They must stay stable until
   ``reg_ack`` rises.
2. The port performs the access in ``clk_core`` and raises ``reg_ack``.
   For a read, ``reg_rdata`` is valid from that edge until ``reg_ack``
   falls.
3. The host lowers ``reg_req``.
4. The port lowers ``reg_ack``. The next request may be raised at the
   ``clk_reg`` edge after ``reg_ack`` is seen low.

Inside, the port registers the request in ``clk_reg`` and raises a
request level, which reaches ``clk_core`` through a two-flop synchronizer.
The core performs the access once, latches the read data into a held word
and raises an acknowledge level, which returns through another two-flop
synchronizer. ``reg_ack`` follows it. A transfer takes about nine
``clk_reg`` cycles. ``reg_rdata`` is 0 after a write.

The core performs a register access at the third ``clk_core`` edge after
the ``clk_reg`` edge that registers ``reg_req``, or at the fourth when the
first ``clk_core`` edge comes too close to it for the synchronizer. That
edge decides which block takes a write (Address map). A capture or log read
is handed to its unit at the same edge and reads the SRAM once it is free,
at the second edge after it, or at the third when a write takes that edge.
Reads of log words 1 to 3 use the holding register and wait for nothing.

Address map
-----------

Addresses are 32-bit word addresses. Unmapped addresses read 0 and ignore
writes, and so do read-only addresses. Unused bits read 0 and ignore
writes. Every field is unsigned. ``STATUS.BURST_OPEN`` is ``open`` of the
newest enabled block evaluated.

=============  ===================  ====  ============================================
address        name                 type  contents
=============  ===================  ====  ============================================
``0x000``      ``CTRL``             rw    0 ENABLE, 1 CAPTURE_HOLD, 2 LOG_HOLD
``0x001``      ``FIRST_BIN``        rw    5:0 first bin of the band
``0x002``      ``OPEN_THRESHOLD``   rw    12:0 block energy that opens a burst
``0x003``      ``CLOSE_THRESHOLD``  rw    12:0 block energy that keeps a burst open
``0x004``      ``TOLERANCE``        rw    11:0 agreement tolerance, 1/256 bin
``0x005``      ``BRAGG_SHIFT``      rw    14:0 Bragg shift, 1/256 bin
``0x006``      ``FRINGE``           rw    15:0 fringe constant
``0x007``      ``GAP_LIMIT``        rw    7:0 blocks carried as predicted
``0x008``      ``LENGTH_SHIFT``     rw    5:0 length quantum is 2^LENGTH_SHIFT
``0x010``      ``STATUS``           ro    0 ENABLE of the newest block taken
                                          (``CTRL.ENABLE`` as snapshotted at the
                                          last block start), 1 burst open,
                                          2 capture stopped, 3 log stopped,
                                          4 capture wrapped, 5 log wrapped
``0x011``      ``LENGTH_LOW``       ro    31:0 of ``LENGTH``; a read latches 47:32
``0x012``      ``LENGTH_HIGH``      ro    15:0 the bits 47:32 latched by ``LENGTH_LOW``
``0x013``      ``LAST_WORD``        ro    the last velocity word
``0x014``      ``WORD_COUNT``       ro    the word sequence number of the next word
``0x015``      ``CAPTURE_POINTER``  ro    9:0 next capture word to be written
``0x016``      ``LOG_POINTER``      ro    7:0 next log record to be written
``0x017``      ``IDENT``            ro    7:0 ``BIN_COUNT``, 31:8 ``0x4C4456``
``0x018``      ``MEASURED_COUNT``   ro    15:0 words with the measured flag (bit 21)
                                          since the last run start (release 1.2)
``0x019``      ``PREDICTED_COUNT``  ro    15:0 words with the predicted flag (bit 22)
                                          since the last run start (release 1.2)
``0x01A``      ``DROPOUT_COUNT``    ro    15:0 words with the dropout flag (bit 23)
                                          since the last run start (release 1.2)
``0x400`` to   capture words        ro    capture word ``address - 0x400``
``0x7FF``
``0x800`` to   log records          ro    record ``(address - 0x800) >> 2``,
``0xBFF``                                 word ``address[1:0]``
=============  ===================  ====  ============================================

Reset values are 0, but for ``OPEN_THRESHOLD`` 2048, ``CLOSE_THRESHOLD``
1024, ``TOLERANCE`` 64, ``FRINGE`` 4096 and ``GAP_LIMIT`` 4.

Settings are snapshotted at the start of every block (``plan.rst``), so a
write is used from the first block that starts after the core performs it.
A write performed at the edge that registers a block's first sample is
first used by the block after it. A read of a setting returns the value
last written.

The status registers change at the ``clk_core`` edges below. The edges of
a block count as in the pipeline table (``plan.rst``, Pipeline), from the
edge that registers the block's last sample, so the block's word is
presented at edge 35. Block ``t`` of the capture rules (``plan.rst``,
Capture) has its first sample registered at edge ``16 t``, counted from the
first block after the core reset. A read that the core performs at one of
these edges returns the value before it, as for the word counters.

=========================================  ==========================================
register                                   changes at
=========================================  ==========================================
``STATUS`` bit 0, ENABLE                   the edge that registers a block's first
                                           sample
``STATUS`` bit 1, burst open               edge 4 of every enabled block
``STATUS`` bit 2, capture stopped          ``16 t + 129``, at the end of the cycle in
                                           which block ``t`` leaves the capture delay
``STATUS`` bit 3, log stopped              edge 33 of every block that gives a word
``STATUS`` bit 4, capture wrapped          with ``CAPTURE_POINTER``, as it wraps to 0
``STATUS`` bit 5, log wrapped              with ``LOG_POINTER``, as it wraps to 0
``LENGTH``, ``LAST_WORD``, ``WORD_COUNT``  edge 32 of every block that gives a word
``CAPTURE_POINTER``                        ``16 t + 132``, ``+ 136``, ``+ 140`` and
                                           ``+ 144`` for the four words of a written
                                           block ``t``
``LOG_POINTER``                            edge 34 of every block whose record is
                                           written
=========================================  ==========================================

So ``LAST_WORD`` and ``WORD_COUNT`` change when the word is formed, three
edges before the edge that presents it, and during those three edges a read
returns a word, or a count, that has not yet appeared at ``vel_word``.

Word counters
-------------

Release 1.2 adds ``MEASURED_COUNT``, ``PREDICTED_COUNT`` and
``DROPOUT_COUNT``. Release 1.1 reads 0 at these addresses.

* Each counts the words presented on ``vel_word`` with ``vel_valid`` whose
  flag bit (21, 22 or 23) is set, at the ``clk_core`` edge that presents
  the word.
* A count stops at 65,535 and holds there until it is cleared.
* A core reset clears all three, like every register of the core.
* A run start clears them: at the edge that presents the first word of a
  run, each count becomes that word's flag bit, so the first word of the
  new run is counted and no word of the run before is. A ``FIRST_BIN``
  restart does not clear them.
* Bits 31:16 read 0. Writes are ignored.

Since every block of a run gives one word, the three counts add up to
the words of the run for as long as none has stopped at 65,535.

Read meeting an increment
    A read takes the count as it stands before the edge at which the core
    performs the access. If that edge also presents a word, the read
    returns the count without that word, and the next read includes it.

Read during a core reset
    No access is performed while the core reset acts (Resets, below). A
    read that is pending when the reset ends is performed then, once, and
    returns 0 from each counter, since the reset cleared them and no word
    can be presented before the next run's first block has passed the
    pipeline.

Requests that meet
------------------

Host reads against capture writes
    A capture read waits for a cycle in which its SRAM is not written. The
    writer never waits. The word returned is the SRAM content at the read,
    so while capture runs the host can see a word of either pass of the
    ring. With capture stopped the ring does not change.

Host reads against log writes
    Likewise. A read of word 0 of a record reads both log SRAMs at one
    address in one cycle, so all 128 bits come from the same record. It
    latches them in a holding register. Reads of words 1 to 3 return the
    holding register, whatever record their address names, and never
    touch the SRAMs. A record is therefore never torn by a write.

Length and status
    A read of ``LENGTH_LOW`` latches bits 47:32 in the same cycle, so a read
    of ``LENGTH_LOW`` then ``LENGTH_HIGH`` gives one value of ``LENGTH``.

Hold bits
    A hold bit is taken with the next block that starts after the write,
    like every setting. The exact rules are in ``plan.rst`` (Capture, Log).

Configuration writes during a burst
    A setting changes at a block boundary only. A new ``FIRST_BIN``
    restarts the bank there, so the next three words are not measured (the
    window is not full). The burst stays open and the velocity history is
    kept, so the host sees predicted words, up to ``GAP_LIMIT``.

Resets
------

A reset of one domain alone:

``rst_core_n``
    Clears every register of the core, settings included, and stops the
    run. The core's request synchronizer, its acknowledge level and its held
    read word are not cleared, so the handshake pauses during the reset and
    goes on after it. An acknowledge level whose request has already fallen
    may drop during the reset, as the handshake would do anyway. While the
    reset lasts no access is performed and no sample is taken. A request
    that is pending when the reset ends is performed then, once.

    The SRAMs are not cleared. A kept block that is being written to the
    capture ring when the reset acts may be left partly written, with one
    to three of its four words in the ring. A log record is written whole,
    in one cycle, at the edge before the one that presents its word. So a
    reset that acts from that edge or from the presenting edge leaves the
    record of a word that never appears at ``vel_word``.

``rst_reg_n``
    Clears the port's registers, its request level included, and
    ``reg_ack`` and ``reg_rdata`` go low. The held address, write flag and
    data are cleared one ``clk_reg`` cycle after the level, so they are
    stable for as long as the core can still see the level. A request level that was high is
    always seen by the core, because it was high for at least one
    ``clk_reg`` cycle (40 ns, over five ``clk_core`` cycles), so the
    core performs that access once and drops its acknowledge again when the
    level has fallen. The port takes no new request until the reset has
    ended and the synchronized acknowledge is low. The host withdraws its
    request when it sees ``rst_reg_n`` low, as a host in reset does, because
    a request still held after the reset would be taken again.

The minimum length of ``rst_core_n`` is 8 ``clk_core`` cycles, and of
``rst_reg_n`` 4 ``clk_reg`` cycles. Both cover the two-flop reset
synchronizer and the clearing of every pipeline, and the second also covers
the acknowledge's round trip, so the port is idle when its reset ends. At
power-up both resets are asserted, and ``rst_core_n`` must rise no earlier
than ``rst_reg_n`` has been low for its minimum length, with both clocks
running, since until then the port's request level and the core's
acknowledge level are unknown. The same order holds whenever both resets
are applied together: ``rst_core_n`` stays low until ``rst_reg_n`` has been
low for 4 ``clk_reg`` cycles, which makes the core's minimum 160 ns in a
joint reset. The core's acknowledge level falls whenever its synchronized
request is low, during a core reset too, so ``reg_ack`` never rises without
a request.

The cycles below count from the synchronized reset, which acts from the
third edge of its clock after the reset pin falls, as it is released at the
third edge after the pin rises.

.. list-table::
   :header-rows: 1

   * - the reset acts
     - ``rst_core_n``
     - ``rst_reg_n``
   * - before the port has registered ``reg_req``
     - performed once, after the reset ends, if the host still requests
     - nothing is performed
   * - after the request level rose, before the core performed the access
     - performed once, after the reset ends
     - performed once, ``reg_ack`` stays low and the read data is dropped
   * - after the core performed it, before ``reg_ack`` rose
     - performed once, before the reset
     - performed once, ``reg_ack`` stays low and the read data is dropped
   * - while ``reg_ack`` is high
     - performed once, ``reg_ack`` stays high until ``reg_req`` falls
     - performed once, ``reg_ack`` falls with the reset
   * - after ``reg_req`` fell, while ``reg_ack`` is still high
     - performed once, ``reg_ack`` falls as usual
     - performed once, ``reg_ack`` falls with the reset

When both resets act together, in the order above, an access whose request
level was high is performed once if the core performed it before its own
reset acted, and otherwise not at all, since the level has fallen and left
the core's synchronizer before the core reset ends.
In every case an access is never performed twice, ``reg_ack`` never rises
for an access that a reset interrupted, and the first request after the
resets end is served normally.

A write that was performed before a core reset is then cleared by the
reset, so the register reads its reset value. A read acknowledged before a
core reset keeps its data until ``reg_ack`` falls.
