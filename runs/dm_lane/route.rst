dm_lane: routed database
========================

The lane now routes clean. Its first route (two router passes, 19,974 and
then 8,318 markers, sign-off's trace found 167 shorts) stalled in the engine
area west of the memories, and an earlier route with hold buffers had
stalled the same way at about 7,500 markers.

Cause
-----

The markers of the first route were nearly all between neighbouring cells'
pins on the lower layers:

=========================== ======= ===== =====
rule                        markers layer count
=========================== ======= ===== =====
end-of-line keep-out        4,067   M2    4,016
short                       1,587   M3    2,644
metal spacing               1,298   M4    1,024
spacing table               945     V3    205
cut spacing                 326     other 429
=========================== ======= ===== =====

They were about twice as dense within 0.22 um of an M5 strap as elsewhere,
where the grid's M2 to M5 via stacks stand, and the global route had put 47%
of M3 to use against 7% of M6. The engines sat at up to 75% in 5 um bins
under a target density of 0.62, while the cells fill a quarter of the free
core.

Changes
-------

Each was tried on the lane's tree database with two router passes before
it went into the flow (markers counted as the router's first pass went on):

=================================================== ======= ======= =======
run                                                 at 30%  at 70%  at 80%
=================================================== ======= ======= =======
target density 0.45 (placed again)                  3,684   6,801   10,229
same, M5 straps every 5.4 um instead of 2.16 um      3,074   stopped stopped
same, 0.5 of M2 and 0.4 of M3 kept in reserve        2,954   5,344   stopped
both                                                2,415   4,359   6,440
=================================================== ======= ======= =======

The committed flow has the target density at 0.45, one free site beside
every cell, M5 straps every 5.4 um and M6 straps every 8.64 um, and the
reserve on M2 and M3 with less on M4 to M6 (``flow/scripts/partition_grt.tcl``).
The memories now hang on the leaf-level clock net that passes nearest to
them (10 and 31 um), and hold is repaired after the tree.

Result
------

``make dm_lane-final PARTITION_THREADS=8``. The router cleared every
marker in its eighth pass, in 45 minutes on 8 threads:

::

  [INFO DRT-0199]   Number of violations = 8770.
  [INFO DRT-0199]   Number of violations = 1805.
  [INFO DRT-0199]   Number of violations = 1476.
  [INFO DRT-0199]   Number of violations = 44.
  [INFO DRT-0199]   Number of violations = 4.
  [INFO DRT-0199]   Number of violations = 2.
  [INFO DRT-0199]   Number of violations = 2.
  [INFO DRT-0199]   Number of violations = 0.

=================================== ==============================
figure                              value
=================================== ==============================
setup after the tree (SS)           +72.0 ps
hold after the tree (FF)            +10.4 ps, 665 hold buffers
clock groups                        34, means 335 to 360 ps, 73 buffers
global route                        0 overflow
detailed-route markers              0
setup, flow's final report          +8.0 ps
hold, flow's final report (fast)    -19.3 ps
SLVT share                          24.6% (``make vt-check``)
static IR drop (sign-off)           VDD 0.67%, VSS 0.87% (limit 2%)
utilization                         45.7% (cells and macros over the core)
scan shift, final netlist           1,350 flops, 256 bits, pass
sign-off                            OPEN: slack, electrical, mutants
=================================== ==============================

The sign-off run (``signoff run signoff/dm_lane.toml -j 8 --record``,
``signoff.txt``) passes everything else in both modes, LVS, the kit's DRC
deck, routing, gatesim and clocks among them. Setup is met at every
corner; hold misses on 5 scan shift paths (-23.3 ps at FF), 43 pins are
over the slew limit at SS, and 24 of 30 lane-level mutants are caught.
With the straps at 2.16 and 4.32 um the drop was 0.30%.

The repair on the routed database (``make dm_lane-eco``, flow script
``partition_eco.tcl``) found 67 hold misses at -23.3 ps from the extracted
wires and inserted 48 hold buffers, touching 188 nets, but its detailed
route then reported 411,635 markers at 30% of its first pass and was
stopped. That stage is off in the flow (``PARTITION_ECO = 0``), and the
lane's final database is the router's own. The hold misses stay open.

.. image:: routed.png
