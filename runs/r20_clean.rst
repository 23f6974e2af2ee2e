r20: the grade from an empty build
==================================

Run r19 built the grade from its clock tree on r18's placement. Run r20
built it again from an empty ``build/`` in a fresh clone of a0e68ea beside
the lock, to show that release 2.0 comes from the committed files alone::

    make final-175 views-175 JOBS=8

from 18:11 to 19:12 (61 minutes, side by side with the release sign-off
runs of r19 for its first half hour). The only file taken from elsewhere
is release 1.2's final database, the start of the grade's frozen check
(``build/flow/results/ihp-sg13g2/ldv_top/eco1/6_final.odb``), copied from
r18's build, since release 1.2 was not built in this clone.

At 8 threads the flow repeats: the placed design area (1,354,290 um2), the
clock leaves split (18, with 47 buffers), the global route's wire length
(3,213,374 um) and the ECO's figures (``worst slack max 0.30``, ``worst
slack min 0.11``, ``nets routed again 771``) are r19's, and the views that
``make views-175`` wrote are the committed ``views/release_2.0/`` files,
byte for byte (LEF, three Liberty views, two SDC files).

Sign-off and own checks on that build
-------------------------------------

``signoff run signoff/ldv_top_175.toml --record -j 12`` on that build, at
a0e68ea (28 minutes)::

    SIGNOFF PASS ldv_top_175: 31 passed; not applicable: levels, faults, record

It left ``runs/signoff.csv`` as committed: the grade's record rows are
r19's to the digit (setup +0.301 ns, hold +0.083 ns, 75.30 mW, 57,801
placed cells). ``make own-checks-175`` then passed (8 minutes): floorplan
and scan targets, scan shift through 8 chains, four-state reset,
TopMetal2, accumulator loops, latency 35 on 9 x 400 words, SRAM nets, SRAM
lead at each corner (slow 0.778 to 0.932 ns, as r19), SRAM inputs, and
port slacks through the views, whose table equals r19's line for line.

``signoff run signoff/ldv_top_175.toml --release`` on the same build
(``--out build/signoff/release_175``, 14 minutes)::

    SIGNOFF PASS ldv_top_175: 32 passed; not applicable: levels, faults

with its record 18 of 18 against ``runs/signoff.csv``.

What was not done
-----------------

Releases 1.1 and 1.2 were not built in this clone, so this is not the
single ``make signoff`` of all three designs from an empty ``build/``
that the release asks for; r18 is that run for all three, on which r19
rebuilt the grade from its clock tree.
