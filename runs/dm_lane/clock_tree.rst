dm_lane: scan, clock tree and the first routes
=============================================

The lane went from the scan-inserted placement through the clock tree five
times in one session, each time from the same placed database
(``3_place.odb``), because each tree showed a new cause of hold misses.
Timing is at SS for setup and FF for hold, from placement parasitics, with
the 5% derates and 30 / 8 ps of uncertainty.

Scan
----

The swap after the floorplan turned all 1,350 flops into SDFHx1, and the
stitch after global placement made one chain of 1,350 flops from
``scan_in`` to ``scan_out``. The wider scan flop (1.35 um against 1.08 um)
adds about 98 um2 of cells.

Trees
-----

=================================== ========= ========= =============== ==============================
tree                                setup ps  hold ps   hold buffers    what it showed
=================================== ========= ========= =============== ==============================
stock tree, memories on the         +11.3     +9.9      1,098 (+218 at  memories 122 um from their
nearest leaf driver                                     global route)   leaf; route stalled
memories on the gates' input net    +95.7     -123.8    3,918, stopped  wd_in hold at the memories
(feeding flops' gate)                                   (RSZ-0060)
same, chains restitched by leaf     +102.6    -66.8     3,912, stopped  hold on logic between clock
                                                                        gate groups
clock groups levelled (first form)  +102.6    -161.5    3,946, stopped  a memory on a weak balance
                                                                        buffer, 217 ps of wire
free leaf, fixed balance target,    +102.6    -179.7    none            committed flow
hold left for the routed database
=================================== ========= ========= =============== ==============================

The first route (the first row, 19,354 cells with 1,316 hold buffers) took
29.6 minutes for the router's first pass on 4 threads and then stalled:

::

  [INFO DRT-0199]   Number of violations = 20073.
  [INFO DRT-0199]   Number of violations = 7811.
  [INFO DRT-0199]   Number of violations = 7458.

Most markers were on M2 and M3 (end-of-line keep-out, spacing, shorts).
The cell density in 5 um bins rose from 69% at placement to 83% after the
tree and hold repair, highest beside the memories' pin edge (x 50 to 55 um,
y 100 to 120 um), where the hold buffers for the memories' 50 ps input hold
time had gone. That run was stopped.

In the group levelling, a group is the set of flops behind one clock gate,
or on one free leaf. Before it, the three engine gates' flops arrived at 333,
337 and 381 ps on average, against 300 to 326 ps for every other group, and
the spread inside the last engine gate was 312 to 397 ps. The levelled tree
in the committed flow has 33 groups with means from 307 to 343 ps, using 21
buffers. The memories still hang on a free leaf whose driver is 121 um
(``u_high``) and 73 um (``u_low``) away, because every leaf near them is
behind a clock gate. The remaining hold miss (-179.7 ps at FF) is on the
memories' inputs and is left for a repair on the routed database, which was
not run in this session.
