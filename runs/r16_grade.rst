r16: the 175 MHz grade, first build to GDS
==========================================

Run r16 built the grade (variant ``g175``, then its ECO ``eco175``) in
``/work/main`` at 7 threads, from the grade's first flow commit to
``d82b96b``. The placement was started three times, because the first two
attempts stopped (below). Clock tree, routing and ECO each ran once.

.. image:: r16_grade.png

The picture is the final layout, coloured by unit as in the README, with
the 332 reset tree buffers and the 151 clock gate copies in black.

What the grade changes
----------------------

The grade has release 1.2's RTL (``make eco1-source``) and runs it through
the whole flow with ``flow/config_175.mk``, which includes the release
configuration and changes these settings.

==============================  ===============================================================
setting                         why
==============================  ===============================================================
``ldv_top_175.*.sdc``           5.714 ns, 0.857 ns transition limit, held words at two periods
``ABC_CLOCK_PERIOD_IN_PS``      5714. The ABC script has no delay target, so the netlist is
                                release 1.2's to the cell (47,746 cells, 1,098,721 um2)
``PRE_GLOBAL_PLACE_TCL``        release 1.2's pins (``ldv_top_175.pins.tcl``)
``POST_FLOORPLAN_TCL``          the held words' bound lifted around scan replacement
``GPL_TIMING_DRIVEN``           1
``POST_GLOBAL_PLACE_TCL``       core reset tree (``reset_tree.tcl``), every held cell freed
``POST_RESIZE_TCL``             setup repair with the SRAM lead and the gates' early clock
                                modelled (``clock_model_175.tcl``)
``ENABLE_DPO``                  0
``SRAM_CLOCK_LEAD``             1.0 ns (0.8 in the release)
``PRE_CTS_TCL``                 clock gate copies (``gate_clone.tcl``), then the SRAM detach
==============================  ===============================================================

The stock speed script of ABC (without its buffering) was tried on the
same RTL. It gave 45,177 cells and 1,118,156 um2 against 47,746 cells and
1,098,721 um2. It was not taken further, because the release's area script
already maps for delay (``map`` without a target) and the failing classes
of run r15 are fanout, clock arrival and wire, not mapping.

Placement, three attempts
-------------------------

The first attempt stopped at the floorplan. Scan replacement builds the
flip-flops anew, and the held words' ``set_max_delay -from`` came out of
the floorplan's SDC with an empty list::

    [ERROR STA-0562] get_clocks -to is not a known keyword or flag.

Naming the words by their nets instead made OpenSTA crash in the floorplan's
``check_setup`` (signal 11 in ``ExceptionThru::matches``). The grade's
floorplan hook now takes the bound off before ``scan_replace`` and reads
the constraints again after it. Then ``place_pins`` crashed
(``ppl::Netlist::createIOGroup``), because the place stage forgets
``FOOTPRINT_TCL`` and places the pins again. The pin file now runs ahead of
global placement.

The second attempt stopped in detailed placement. Three SRAM strip cells
were still held (``DPL-0006 Site aligned check failed``), since timing-driven
placement had buffered their nets and the release's hook no longer found
them. The reset tree had seen only 4 loads, for the same reason::

    reset tree: 3 clock gate enable loads, 1 other loads, 2 buffers

Placement repair with ideal clocks also made no move at all. Its 256
violating endpoints (worst -0.277 ns) were the SRAM reads, which get their
lead only from the tree.

In the third attempt the reset tree first removes placement's buffers, and
every held cell is freed::

    reset tree: 245 placement buffers removed
    reset tree: 9 clock gate enable loads, 1456 other loads, 332 buffers
    SRAM strip: 9 more cells free for legalization

``improve_placement`` then stopped with ``bad optional access``, and it
does the same on the saved database in a fresh session, also with the
reset tree taken out. Detailed placement therefore runs without it
(``ENABLE_DPO = 0``, about 3% more wire by the release's figure).

Judged at placement
-------------------

Placed timing at the slow corner, with estimated wires, the SRAM lead and
the gates' early clock modelled, scan flip-flops and clock gates in, OCV
and uncertainty (``flow/placed_timing.tcl``)::

    worst slack max -0.22
    tns max -3.14

That is 3.9% of the period, on 29 endpoints: the output unit's
``word_up`` and ``word_down`` and the conditioner's DC estimate, all logic
depth. No reset, gate enable or SRAM path was among them.

Clock tree, routing and ECO
---------------------------

========================  ====================================  ==================================
stage                     tool lines                            figures
========================  ====================================  ==================================
clock tree                ``clock gates: 47 gates split,        SRAM leads 0.727 to 1.026 ns slow;
                          151 copies added``                    25 endpoints failed before repair,
                                                                +0.012 setup and +0.14 hold after
                                                                (740 hold buffers)
global route              0 overflow, 3,211,005 um              -0.002 after repair (1 endpoint),
                                                                100 hold buffers
detailed route            ``Number of violations = 0``,         2,239,976 um, 34 min
                          0 antenna violations
ECO, extracted before     ``worst slack max 0.29``,             
                          ``worst slack min -0.01``
ECO repairs               145 hold buffers, 41 SRAM input       789 nets routed again
                          buffers, 2 slew buffers, 0 setup
ECO, extracted after      ``worst slack max 0.30``,             router 0 violations, 0 antenna
                          ``worst slack min 0.11``              violations
========================  ====================================  ==================================

The final layout holds 57,752 standard cells and the six SRAMs (88,328
filler and decap cells not counted), 61% utilization by the flow's report,
against 57,118 cells and 60.4% in release 1.2. The ECO changed 789 nets.
From the floorplan to GDS the build took about 80 minutes at 7 threads.

What was not checked here
-------------------------

This run was timed by the flow's own extraction. The sign-off run on this
database, its views and the own checks come with the release run.
