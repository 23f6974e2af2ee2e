r03: clock tree, SRAM clock lead and global route (trial)
=========================================================

The r03 database is r02 again, with the fixes to the chain swap and the tie
names that the scan shift check called for, taken on through the clock tree
and global routing to judge the tree, the SRAM clock lead and congestion
before a detailed route. Its clock-tree hook was still being written, so r03
is a trial and r04 repeats it from the floorplan with the committed scripts.

Clock tree
----------

The SRAM clock pins are taken off ``clk_core`` while the tree is built, and
each SRAM then gets a buffer chain of its own from the clock port, padded
with delay cells to lead the register mean by 0.8 ns at the slow corner
(placement estimates)::

    SRAM clock: u_capture.u_capture_sram0.u_macro, 7 repeaters and 1 delay cells, lead 0.771 ns (pin 1.602 ns, register mean 2.374 ns)
    SRAM clock: u_capture.u_capture_sram3.u_macro, 2 repeaters and 3 delay cells, lead 0.801 ns (pin 1.572 ns, register mean 2.374 ns)
    SRAM clock: u_log.u_log_sram0.u_macro, 8 repeaters and 0 delay cells, lead 0.839 ns (pin 1.535 ns, register mean 2.374 ns)

Timing repair after the tree left setup at -0.10 ns and hold at +0.04 ns,
with 106 hold buffers.

Global route
------------

No layer overflowed, and the demand is low above Metal3::

    Metal2          172444         89460           51.88%             0 /  0 /  0
    Metal3          302552        127485           42.14%             0 /  0 /  0
    Metal4          426204         53878           12.64%             0 /  0 /  0
    Metal5          512646         32385            6.32%             0 /  0 /  0
    Total          1413846        303208           21.45%             0 /  0 /  0

So the placer's estimate of 13.8% overflowed tiles in r02 was pessimistic.
After the flow's repair at global route, setup WNS was +0.001 ns (TNS 0) and
hold +0.050 ns, and antenna repair left no violation (49 diodes, 30
jumpers).

Not run: detailed route, DRC, LVS.
