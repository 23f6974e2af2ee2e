r17: formal proofs on release 1.2's RTL, and the held request words' bound
==========================================================================

The 175 MHz grade builds release 1.2's RTL (``rtl/`` with
``eco/release_1.2.patch``, as ``make eco1-source`` writes it to
``build/eco1/source/rtl``). Until this run the proofs in ``formal/`` had
only seen release 1.1's RTL. This run makes them take an RTL folder, runs
them on both releases, and adds the proof behind the grade's timing
exception for the held request words (``flow/ldv_top_175.func.sdc``), which
bounds the paths from ``u_host_port.request_address``, ``request_write``
and ``request_data`` into ``clk_core`` by two ``clk_core`` periods
(11.428 ns).

How it was run
--------------

``formal/run.sh`` takes an optional RTL folder after the output folder and
passes it to the ``.sby`` files as ``LDV_RTL``. ``make proofs`` runs it on
``rtl/`` as before, and the new target ``make proofs-eco1`` runs it on
``build/eco1/source/rtl``. Both ran one after the other at commit ed7f4a0
on a machine shared with flow runs (load average 9 to 18 on 15 cores).
Each job is one SymbiYosys task, and the smtbmc tasks run their base case
and induction side by side, so a target uses at most two threads.

.. list-table::
   :header-rows: 1

   * - target
     - RTL
     - result
     - run time
   * - ``make proofs``
     - release 1.1 (``rtl/``)
     - 9 of 9 jobs as expected
     - 4 min 14 s
   * - ``make proofs-eco1``
     - release 1.2 (``build/eco1/source/rtl``)
     - 9 of 9 jobs as expected
     - 4 min 31 s

Before the change, ``make proofs`` on release 1.1 took 3 min 13 s for its
five mutant jobs, with the verdicts below.

Mutants 91 and 100 on release 1.2
---------------------------------

The patch changes ``ldv_output.v``, ``ldv_regs.v``, ``ldv_top.v`` and
``ldv_velocity.v``. ``ldv_host_port.v`` and ``ldv_agree.v`` are the same
files in both releases (``cmp``), so both mutants sit where they did:
``formal/mutant.tcl`` reports ``const1 on
ldv_host_port_mutant/$not$ldv_host_port.v:74$342 port Y`` (mutant 91, the
inverter of ``request_level`` in the clear of the request words) and ``inv
on ldv_agree_mutant/$procmux$158 port Y`` (mutant 100, the reset value of
``est_run_start``) on either RTL. ``ldv_regs`` gains the three word count
inputs in release 1.2. The mutant 91 harness now has them as inputs of its
own and connects them to both copies with ``.*``, which leaves release
1.1's ``ldv_regs`` as it was, so both copies read the same counts.

.. list-table::
   :header-rows: 1

   * - job
     - engine
     - release 1.1
     - release 1.2
   * - mutant_100 sampled
     - smtbmc z3, k-induction, depth 40
     - PASS, 0 s
     - PASS, 0 s
   * - mutant_100 reach
     - smtbmc z3, cover
     - PASS (2 cover traces), 0 s
     - PASS (2 cover traces), 0 s
   * - mutant_100 ports
     - smtbmc z3, expected to fail
     - FAIL at step 3, as expected
     - FAIL at step 3, as expected
   * - mutant_91 system
     - smtbmc --stbv yices, k-induction, depth 72
     - PASS, 214 s
     - PASS, 238 s
   * - mutant_91 port
     - smtbmc z3, expected to fail
     - FAIL at step 9, as expected
     - FAIL at step 9, as expected

The mutant 91 harness models ``clk_reg`` at 5 to 6 ``clk_core`` periods,
the ratio of release 1.2 (5.6). At the grade the ratio is 7.0. A trial with
6 to 8 periods failed on the harness's own lemma that power-up settles
within 64 steps (step 64), not on the mutant. The harness was not adapted,
so mutant 91 stands proved at release 1.2's ratio only.

The held request words
----------------------

Where they are read
~~~~~~~~~~~~~~~~~~~

``ldv_top`` connects the request words to ``u_regs`` alone. In
``ldv_regs`` every use of them goes through ``perform`` or
``issue_read``, which are low unless one of two terms holds:

* ``pending`` (``request_sync & ~acknowledge_level & ~rst``), the
  synchronized request level with no access done yet
* a finishing capture or log read (``read_done & ~rst``), which ends a
  read issued earlier, even after the request level has fallen

.. list-table::
   :header-rows: 1

   * - register or gate enable
     - takes
     - with a word only when
   * - ``acknowledge_level``
     - ``request_write``, ``request_address[11:10]``
     - ``pending``
   * - ``capture_read_request``, ``log_read_request``
     - the same
     - ``pending``
   * - ``u_read_address_gate`` enable, ``read_address``
     - the same, ``request_address[9:0]``
     - ``pending``
   * - ``u_response_gate`` enable
     - ``request_write``, ``request_address[11:10]``
     - ``pending``
   * - ``response_data``
     - ``request_write``, ``request_address``
     - ``pending`` or a finishing read
   * - the nine setting gate enables, the settings
     - ``request_write``, ``request_address``, ``request_data``
     - ``pending`` or a finishing read
   * - ``u_length_high_gate`` enable
     - ``request_write``, ``request_address``
     - ``pending`` or a finishing read

During a core reset neither term holds, and the gates open on ``rst``
alone with constant data.

When they change
~~~~~~~~~~~~~~~~

The words change at the ``clk_reg`` edge that takes a request, which also
raises the level, and, which the exception's reason leaves out, one
``clk_reg`` edge after a port reset has dropped the level, when they are
cleared. A new request is taken only with the synchronized acknowledge
low, and the core drops its acknowledge only once its synchronized request
is low, so no read of the previous access is left. The first stage takes
the new level at the first ``clk_core`` edge after the take, and
``pending`` is first read at the edge two after that, between two and
three periods after the change. A core reset leaves the synchronizer and
the acknowledge alone, so it only delays that read. Back-to-back requests
go through the same four phases.

The clear is the case the reason misses. The last read of an access is
the finish of a capture read behind an SRAM write, six edges after
``pending`` issued it, so at most 9 ``clk_core`` periods after the take.
The clear comes two ``clk_reg`` periods after the take at the earliest.
Reads end before it when a ``clk_reg`` period exceeds 4.5 ``clk_core``
periods. At the grade it is 7.0 (14 periods against 9), and for release
1.2 it is 5.6. A core reset cannot push a read past the clear either. The
specification lets ``rst_core_n`` rise during a port reset only after
``rst_reg_n`` has been low for 4 ``clk_reg`` cycles, by when the words are
cleared and the level has left the synchronizer, and a core reset that
ends before the port reset begins lets ``pending`` act at once.

So the bound of two periods is right, and it is exact: reads do come
between two and three periods after a change (the reach task below). Its
written reason should add the clear one ``clk_reg`` cycle after a port
reset drops the level, and the finish of a read after the level has
fallen, and say that both end before the clear because ``clk_reg``'s
period is over 4.5 ``clk_core`` periods.

The proof
~~~~~~~~~

``formal/handshake.sv`` wires ``ldv_host_port`` and ``ldv_regs`` as in
``ldv_top`` on two clocks. ``clk_core`` changes at every step, and
``clk_reg`` holds each level for 5 to 8 steps, so its period is 5 to 8
``clk_core`` periods at any phase, drifting freely. Its assumptions are
those of the mutant 91 harness:

* the reset pins' minimum lengths (8 ``clk_core`` and 4 ``clk_reg``
  cycles) and their order, both low at power-up
* the host rules: request and words held until ``reg_ack``, withdrawn only
  with ``rst_reg_n`` low, a new request only with ``reg_ack`` low
* each capture or log read answered by one ``read_done`` 1 to 5 edges after
  its request rose (the RTL takes 1 to 5: a log read of words 1 to 3 at the
  first edge, a record read at the third, a capture read at the fourth,
  one more behind a write)
* ``scan_en`` low, as in the functional mode

The property keeps a sticky flag of any change of the 45 word bits between
``clk_core`` edges. At every edge after power-up's core reset whose
preceding step has ``pending`` or a finishing read (``u_regs.pending`` and
``u_regs.read_done``, connected by the script), no change may lie after the
edge two before. A change in the step of an edge counts toward the next
edge, whose flops take it.

.. list-table::
   :header-rows: 1

   * - task
     - checks
     - engine
     - release 1.1
     - release 1.2
   * - prove
     - the property, unbounded
     - smtbmc yices, k-induction, depth 96 (induction holds from 65 steps)
     - PASS, 15 s
     - PASS, 14 s
   * - reach
     - a read between two and three periods after a change
     - smtbmc yices, cover, depth 80
     - reached at step 66, 9 s
     - reached at step 66, 6 s
   * - enables
     - a copy of ``ldv_regs`` that gets free values in place of the words
       outside the two terms behaves exactly like ``u_regs``, from the same
       (zero) state
     - abc scorr, pdr
     - PASS, 1 s
     - PASS, 0 s
   * - first_stage
     - bad input, expected to fail: ``u_regs`` reads its request level
       after the first synchronizer stage
     - smtbmc yices, depth 96
     - FAIL at step 64, as expected
     - FAIL at step 64, as expected

The counterexample of ``first_stage`` (release 1.2, steps of half a
``clk_core`` period) reads the words one and a half periods after they
changed:

.. list-table::
   :header-rows: 1

   * - step
     - ``clk_core``
     - ``clk_reg``
     - ``request_level``
     - ``stage1``
     - ``pending``
     - ``request_address``
   * - 60
     - rises
     - 0
     - 0
     - 0
     - 0
     - 0x000
   * - 61
     - falls
     - rises, request taken
     - 1
     - 0
     - 0
     - 0x200
   * - 62
     - rises
     - 1
     - 1
     - 1
     - 1
     - 0x200
   * - 64
     - rises, read: assertion fails
     - 1
     - 1
     - 1
     - 0
     - 0x200

In the reach trace the same take at step 61 (address 0xC00) is followed by
the first stage at 62, the second at 64 and the read at 66.

Other runs made by hand
~~~~~~~~~~~~~~~~~~~~~~~

These ran on release 1.2 with copies of the harness, outside ``make
proofs``, to see which assumptions the result rests on.

.. list-table::
   :header-rows: 1

   * - change
     - result
   * - ``clk_reg`` at 1 to 2, 3 to 4, 4 to 5 ``clk_core`` periods
     - FAIL at steps 25, 50, 66: a read finishes half a period after a
       port reset cleared the words (at 4 to 5: capture read of 0x400 taken
       at step 49, cleared at 65, finished at 66)
   * - ``clk_reg`` at 5 to 6, 7 to 8
     - PASS
   * - reads answered up to 8 edges after the request (as in the mutant 91
       harness), ``clk_reg`` at 5 to 8
     - FAIL at step 82, the same way (log read taken at 61, cleared at 81,
       finished at 82)
   * - the same at 7 to 8, or answered up to 6 edges at 5 to 8
     - PASS
   * - without the reset order rule
     - FAIL at step 29: the core leaves its reset at power-up while the
       port's level is still unknown
   * - without the host rules
     - PASS with abc pdr (64 s); k-induction at depth 96 is inconclusive
   * - ``enables`` with a finishing capture read left out of the two terms
     - FAIL at step 77: a port reset drops the level while a capture read
       of 0x403 runs, and at its finish the copy writes a setting

The first ``prove`` runs used abc pdr. It passed in 23 to 50 s or ran past
900 s on the same model depending only on the order of its statements, and
on the ``enables`` miter likewise, so ``prove`` now uses k-induction and
``enables`` first merges the equal registers with ``scorr``. With Z3,
k-induction of ``prove`` did not finish its base case in 900 s (step 70 of
96 reached). Yices is used because the harness and the two modules hold no
sum wider than a 4-bit count.

What was not checked
--------------------

* The proof takes ideal clock edges at each flip-flop. The ``clk_core``
  skew between the synchronizer's first stage and the reading registers,
  and the insertion delay of ``u_request_gate``'s gated clock, are not in
  it. The exception ignores clock latency as well.
* The logic between the words and the reading registers is assumed free of
  glitches that outlast a change where the two terms mask the words.
* ``clk_reg`` periods outside 5 to 8 ``clk_core`` periods, and the scan
  shift mode.
* The capture and log units' read timing is taken from reading their RTL,
  not proved.
* The other direction, the held response word into ``clk_reg``, is not
  covered.
* Mutant 91 at the grade's clock ratio (above).
