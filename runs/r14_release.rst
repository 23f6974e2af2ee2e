r14: release 1.2, the word counters as a functional ECO
========================================================

Release 1.2 adds ``MEASURED_COUNT``, ``PREDICTED_COUNT`` and
``DROPOUT_COUNT`` (``doc/interface.rst``, Word counters). The frozen RTL,
model, testbench and scripts of release 1.1 stay as they are, and ``make``
still builds release 1.1 from them. The change is a patch,
``eco/release_1.2.patch``, which ``make eco1-source`` applies to a copy in
``build/eco1/source``, and an ECO on release 1.1's final database,
``make eco1`` (``flow/Makefile``, variant ``eco1``).

How it was run
--------------

The ECO stages ran in a scratch build folder of this branch, on a copy of
r13's final database and with the patched RTL synthesized as variant
``eco1``, from the scripts as committed in 036ce83, at 10 threads. A fresh clone of
036ce83 beside the lock then got a ``build/`` with r13's release 1.1
stages and that ECO's results copied in, with every checked-out file dated
before them, so that make found every stage up to date. ``make
views-eco1`` built the release 1.2 views there, committed as a643a71
(``views/release_1.2/``). A first sign-off run of that build, which a
dry run of ``make signoff`` started (make runs a recipe line that calls
``$(MAKE)`` even with ``-n``), failed ``rebuilt``, since the views were
not committed yet, and ``frozen`` on its exceptions (below); 0c86a90
corrected them, the clone
was pulled to it, and ``make signoff JOBS=7`` ran both sign-off runs side
by side and then the own checks of both layouts.
``signoff run signoff/ldv_top_eco1.toml --release`` ran afterwards on the
same build. No input of the synthesis or the ECO changed after 036ce83.
The release 1.1 stages are r13's, built at 8 threads, and the ECO ran at
10, so a clean rebuild repeats this layout only at those thread counts;
a clean ``make signoff`` from an empty ``build/``, which uses one count
for both, was not run for r14. The flow, the
ECO, both sign-off configurations and the committed views stand at
0c86a90; later commits change documents, run records,
``runs/signoff.csv`` and one comment in ``signoff/ldv_top_eco1.toml``.

The ECO
-------

``scripts/eco_cones.py`` reads the release 1.1 and the patched netlists
(Yosys JSON). A register is new when release 1.1 lacks its name, and the
changed ones are listed in ``eco/changed_registers.txt``: the held read
word's bits 15:0, whose read multiplexer gains the three addresses. For
each, it copies the fan-in cone from the patched netlist back to
registers, macros and ports, which it finds in the database by name::

    eco_cones.py: 55 new registers, 16 changed, 618 cone cells

The 55 are the 48 counter bits, their clock gate and six flag registers
(below). ``flow/eco1_patch.tcl`` then works on release 1.1's final
database::

    ECO1: 58261 filler cells removed
    ECO1: 55 new registers, 16 changed, 673 cells from the cones
    ECO1: 318 dead start cells removed, listed in 5_0_swept.txt
    ECO1: 48 new clock sinks on 6 leaf buffers under eco1_clkbuf_count_root
    ECO1: 54 flops put into chain 2, in front of u_velocity.low_mask\[42\]$_DFF_P_
    ECO1: 47 fanout buffers and ties
    ECO1: 87743 start cells and 55737 unchanged nets held dont_touch
    ECO1: 47 cells from repair_design and repair_timing on the new logic
    ECO1: 880 decap cells removed to make room for 774 new cells
    ECO1: legalized 774 new cells, median 28.0 um, furthest 245.6 um (u_output.stat_dropout_count\[14\]$_SDFFE_PP0P_)
    ECO1: 1439 nets routed again

- The dead start cells are the old read multiplexer of bits 15:0 and its
  hold cells (315 gates and 3 antenna diodes).
- Each new cell starts at the mean of the placed pins it joins. A new flop
  on the ungated clock joins the nearest leaf of the register tree that has
  room under the fanout limit of 8. The counters' gate sits on the net of
  the presenting register's gate, with a root and six leaf buffers of
  ``sg13g2_buf_16``, as the tree builder built that gate's tree.
- Every start cell is locked while the legalizer runs, and the run stops
  if one has moved or been resized. The new flops (27 um wide) find a free
  run of sites only where decaps and fillers lie together, which in this
  dense area was up to 246 um from their mean spot.
- The router takes only the nets whose pins changed or whose cells are
  new, and the neighbours that it has to move.

The timing ECO of release 1.1 (``flow/eco.tcl``) then runs on this layout
with its extraction in a session of its own. Before its repairs it read
-0.54 ns setup (a counter bit) and +0.03 ns hold::

    ECO repairs: slew buffers                           52
    ECO repairs: hold cells                             18
    ECO repairs: resized cells                          13
    ECO repairs: moved cells                             0
    ECO repairs: decap cells removed                    80
    ECO repairs: nets routed again (touched)           145

The resized cells are new ones. Its extraction after the router read
+0.18 ns setup and +0.15 ns hold. Last, ``flow/eco1_antennas.tcl`` puts
an ``sg13g2_antennanp`` beside each gate pin over the ratio and routes
those nets again::

    ECO1 antennas: round 0, 18 gate pins over the ratio
    ECO1 antennas: round 1, 1 gate pins over the ratio
    ECO1 antennas: round 2, 0 gate pins over the ratio
    ECO1 antennas: 18 diodes and 1 buffers placed

Against r13's final database, ``scripts/wire_diff.py`` counts::

    WIRES: 56916 routed signal nets after, 56386 before
    WIRES: 845 new nets, 913 nets with changed routes, 315 nets gone
    WIRES: nets routed again 1758

The picture marks the ECO's 863 new cells in black (fill and decap cells
left out). They gather between the log SRAMs, the register block and the
output stage, with a few hold cells and slew buffers elsewhere:

.. image:: r14_final.png
   :width: 800

Figures and targets
-------------------

The sign-off's frozen check compares the layout with r13's final database.
Its figures, and the targets set in ``signoff/ldv_top_eco1.toml``:

==================  ==========  ======  ===================================================
figure              r14         target  derived from
==================  ==========  ======  ===================================================
cells added         845         1,000   673 cells of the cones and new registers, 7 clock
                                        buffers, and up to about 300 ties, buffers and
                                        repairs; the 18 diodes are not counted
cells removed       315                 the old multiplexer gates (3 diodes not counted)
cells resized       0
cells moved         0           0       every start cell stays
nets routed again   2,195       2,500   the 1,439 nets that the patch touches and the
                                        router's neighbours, about one and a half times
==================  ==========  ======  ===================================================

The decap and filler cells are not judged by the check. The ECO took out
1,086 decap cells (31,482 to 30,396) and every filler, and filled again.

The ECO took about 45 minutes at 10 threads in the trial build: synthesis
0.6 minutes, the patch with its router 17, the extraction and timing ECO
10, the antenna rounds about 11, and the reports, GDS and extraction about
6.

Setup and hold
--------------

==========================================  ==========================  ==========================
figure (sign-off, extracted)                r13 (release 1.1)           r14 (release 1.2)
==========================================  ==========================  ==========================
setup, slow, func                           +0.567 ns                   +0.184 ns
hold, worst                                 +0.117 ns (fast, shift)     +0.115 ns (fast, shift)
port skew                                   0.277 ns                    0.279 ns
clock slew at registers, typical            94.7 ps                     94.7 ps
power on the workload                       60.72 mW                    59.29 mW
static drop                                 0.148%                      0.143% (1.72 mV)
placed cells                                56,573                      57,118
synthesized cells                           47,409                      47,740
==========================================  ==========================  ==========================

The worst setup path is the same as r13's, ``u_reset_sync_core.stage2``
to the log record gate, and it lost 0.38 ns. The new cones take the core
reset from the nearest net of its buffer tree, and the loads that they add
there slow that tree. It meets, but a buffer of its own for the new loads
would have kept the margin; that was not tried. The counters' own paths
read -0.33 ns in the first trial, where the increment ran through all 16
bits. The patch now registers, for each counter, whether its low byte and
its whole value are all ones. A count changes only at a word, and words
are 16 cycles apart, so both flags are up to date at the next word and the
carry runs through eight bits.

Scan
----

The 54 new flops go, in a nearest-neighbour order, in front of the chain
flop nearest their mean spot, ``u_velocity.low_mask[42]`` in chain 2. Chain
2 grows from 1,011 to 1,065 flops and the other chains keep their lengths
(0: 1,005, 1 and 3 to 6: 1,011, 7: 67), so a full load takes 1,065 shift
cycles.

What went wrong on the way
--------------------------

- ``repair_antennas`` crashed (signal 11 in
  ``RepairAntennas::setDiodeLoc``) in the timing ECO on this layout, and in
  a fresh session that only loaded the routed patch and called it. The
  timing ECO now runs with ``MAX_REPAIR_ANTENNAS_ITER_DRT = 0`` for this
  variant, and ``flow/eco1_antennas.tcl`` places the diodes. One pin
  (``hold4800/A``, ratio 208.9 on Metal3) kept its violation with a diode
  beside it, since the router joined the diode above Metal3; it got a
  buffer halfway along its wire.
- Ending the incremental global route after the sweep had destroyed the
  emptied nets crashed in ``GlobalRouter::updateDirtyRoutes``; the nets are
  now destroyed after routing.
- The first sign-off run of this build failed ``frozen``: the six flag
  registers are new sinks of the register tree, and the three diodes of the
  removed gates matched no change. ``scripts/frozen_except.py`` now lists
  the first and leaves out the second.

Sign-off
--------

``make signoff JOBS=7`` in the clone ran both configurations side by side
(``--record``) and then the own checks of both layouts::

    SIGNOFF PASS ldv_top_eco1: 31 passed; not applicable: levels, faults, record
    SIGNOFF PASS ldv_top: 30 passed; not applicable: frozen, levels, faults, record

For release 1.2, ``frozen`` passed 7 of 7 (ports, pins, pin order,
outline, placement with the 315 removed gates excepted, clock tree with 62
new sinks and cells excepted), ``goals`` 7 of 7, ``equiv`` 6 of 6 against
the patched netlist, ``rtl`` 7 of 7 against the patched RTL, ``gatesim`` 18
of 18 (the patched bench on the patched synthesized and final netlists),
``drc`` 0 markers, ``lvs`` 11 of 11 and ``antenna`` 1 of 1. The release
run afterwards on the same build::

    SIGNOFF PASS ldv_top_eco1: 32 passed; not applicable: levels, faults

with ``record`` 18 of 18 against ``runs/signoff.csv``.
The make target ended with exit 0: every own check passed on both layouts.
On release 1.2's: the frozen exceptions equal those of the ECO's list;
scan shift through all 8 chains on the final netlist (chain 2 1,065 flops,
7,192 in all); the four-state reset check; no TopMetal2 shape; every
accumulator loop met, worst +2.145 ns (bin 10, ``acc_re``); latency 35 for
each of 400 words in all 9 workload runs; the SRAM nets; SRAM clock lead
0.635 to 0.783 ns at the slow corner, inside every SRAM's window (0.408 to
4.874 ns at the widest); every SRAM input under 0.5 ns (worst 0.367 ns,
CAP1 ``A_MEN``); and port slacks through the release 1.2 SDC within 3 ps
of those through the flow's SDC in both modes at every corner.

Its notes: the SRAMs are black boxes in DRC and LVS; metal density was not
checked; equivalence is compared with ``scan_en`` at 0 and 3 of 22,951
compare points (``u_zero_cross.crossing_count[5:3]``) rest on 20,000
random cycles; power leaves glitches out; the corner parasitics are the
nominal extraction scaled by 1.12 and 0.88.

Not checked
-----------

- The saturation at 65,535 is tested only by ``tb/ldv_count_tb.v`` (an
  extra bench of the patch), on the RTL and not at gate level, since each
  counter needs over a million cycles.
- The read that meets an increment is checked exactly in one run, where
  the bench measures that the port performs a read three edges after it
  registers the request; it does not prove that this number is fixed.
- Mutant 0 of the patched RTL (address bit 4 inverted in the
  ``WORD_COUNT`` compare) is caught only by the extra bench, so the
  release figure of the design's own bench is 29 of 30. Mutants 91 and 100
  survive as in release 1.1; their proofs in ``formal/`` were run on the
  release 1.1 RTL and not again on the patched one.
- The ECO's setup margin of 0.15 ns was kept; the timing ECO's view of the
  new nets before routing has no wires, and in the first trial the router
  took 0.44 ns from a counter path that the repair had left at +0.11.
