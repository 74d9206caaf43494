Clock groups levelled again on the routed wires (ninth pass)
==============================================================

Cause
-----

The flat skew over every clk sink of the seventh pass (117.3 ps at SS,
``runs/flat_timing``) started at each lane's ``u_rows/g_field[14]`` flops,
437.8 ps from the clk pin, 64 ps before the lane's mean. The lane's first
repair round on its routed database splits a clock net whose sinks see a slow
transition and whose driver is already the strongest of its family
(``clock_slew_split`` in ``flow/scripts/clock_slew_repair.tcl``). It split
``clknet_leaf_2_clk`` (4 sinks), and the copy ``clkslew_split_21414`` took the
gate of ``g_field[14]`` and one other sink on a short wire of its own
(``5_4_eco.log``). The split keeps each sink's depth in the tree, but the
leaf's long wire had set its delay, so the gate's clock came at 209.8 ps
inside the lane where its neighbour's came at 288.2 ps. The tree stage had
levelled the groups (means 335 to 360 ps on estimated wires), and nothing
levelled them again after the repair.

Fix
---

The second repair round, which reads the first round's extracted wires,
now levels the clock groups and memory clock pins again before any other
edit (``clock_level_routed`` in ``flow/scripts/clock_level.tcl``). Groups are
those of the tree stage (the flops behind one gate, or on one free leaf). A
group or memory pin more than 20 ps before the mean of all flops gets a
BUFx4f in front (behind the leaf buffer for free flops), one a pass; one more
than 20 ps after it loses a levelling delay buffer that drives it alone. The
20 ps is the specification's window round each partition's insertion (Clock
budget). The round also runs whenever such a group remains.

Runs
----

``make dm_lane-final dm_lane-abstract PARTITION_THREADS=4`` after round 1
(4 threads, the same figures as the fifth pass's round 1: setup +14.9 ps,
hold -2.5 ps on its extracted wires).

First run (commit 037c2fd). The round read on the extracted wires:

========================================= =========== =========== ==========
what                                      arrival     flops' mean edit
========================================= =========== =========== ==========
``u_rows/g_field[14].u_gate/u_icg`` group 279.0 ps    348.6 ps    4 buffers
``u_rows/u_ram/u_high/clk``               313.7 ps    348.6 ps    1 buffer
``u_index/u_buffer/u_regfile/rclk``       307.5 ps    348.6 ps    1 buffer
``u_index/u_buffer/u_regfile/wclk``       320.1 ps    348.6 ps    1 buffer
``u_rows/u_ram/u_low/clk``                375.5 ps    348.6 ps    delay out
five free-leaf groups                     327 to 331  about 350   1 each
========================================= =========== =========== ==========

13 edits in four passes, then the clock slew repair (three gates upsized,
one leaf root split), 2 resizes and 20 hold buffers; 115 nets touched,
routed clean. On the new wires hold read -70.0 ps at FF, and the sign-off
run (stopped after its slack check) failed hold on 15 endpoints at SS, 240
at TT and 266 at FF, worst ``u_rows/g_field[15].field[17]`` into
``u_rows/u_ram/u_high/wd_in[211]``. The buffer in front of ``u_high/clk``
had been placed at the memory's origin rather than at its clock pin, and
drove 38.0 fF of wire: 84 ps from the buffer to the pin, with a 190 ps slew
(sign-off's ``hold.rpt`` at FF).

Second run (commit 31aea6f), with that buffer placed at the pin: the same
13 edits, hold buffers and clock slew repair, routed clean in 7 router
passes. On its extracted wires setup +14.8 ps and hold +4.2 ps. Sign-off:
SIGNOFF PASS (``runs/dm_lane/signoff.txt``), clock skew 38.1 ps against
81.3 ps in the fifth pass's database, clock slew 41.7 ps at TT.

Weakness
--------

The clock slew repair of the same round split ``clknet_0_g_pair[2].pair_clk``
after the levelling. The levelling did not see that split's wires, so the
four leaf buffers on the copy may come early again; the lane's sign-off
skew (38.1 ps) includes it. A split in the second round is levelled by
no later round.
