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
same, M5 straps every 5.4 um instead of 2.16 um     3,074   stopped stopped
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
setup, flow's final report          +8.0 ps (router), +18.8 ps (after repair)
hold, flow's final report (fast)    -19.3 ps (router), +9.6 ps (after repair)
SLVT share                          24.6% (``make vt-check``)
static IR drop (sign-off)           VDD 0.66%, VSS 0.87% (limit 2%), after the repair
utilization                         46.1% (sign-off, after the repair)
scan shift, final netlist           1,350 flops, 256 bits, pass
sign-off                            PASS (``signoff.txt``)
=================================== ==============================

The first sign-off run of the router's database (``signoff run
signoff/dm_lane.toml -j 8 --record``) passed everything else in both modes,
LVS, the kit's DRC deck, routing, gatesim and clocks among them, but missed
hold on 5 scan shift paths (-23.3 ps at FF) and had 43 pins over the slew
limit at SS.

Repair on the routed database
-----------------------------

``make dm_lane-final`` now ends with a repair on the router's database
(``make dm_lane-eco``, ``flow/scripts/partition_extract.tcl`` and
``partition_eco.tcl``): parasitics extracted from the routed wires, slew
repair (a second pass with a 20% margin, since the first works from
estimated wires), setup and hold repair, legalization, the touched nets'
wires taken up, incremental global and detailed route, fill. Its first
tries stopped with about 410,000 markers in the router's first pass. Trials
on the untouched database found the cause: extract_parasitics in the same
session as detailed_route. The router alone gave 76 markers in that pass,
and after extraction 416,616, so extraction now runs in a session of its
own. A second fault was that the session did not set the flow's dont-use
list, and repair put in weak xp buffers that left 6 pins over the slew
limit (worst 391 ps).

::

  [INFO RSZ-0034] Found 35 slew violations.
  [INFO RSZ-0038] Inserted 28 buffers in 33 nets.
  [INFO RSZ-0046] Found 67 endpoints with hold violations.
  [INFO RSZ-0032] Inserted 59 hold buffers.
  eco: 246 nets touched, 151 wires taken up
  [INFO DRT-0199]   Number of violations = 1595.
  [INFO DRT-0199]   Number of violations = 265.
  [INFO DRT-0199]   Number of violations = 211.
  [INFO DRT-0199]   Number of violations = 0.

The repair's route took 45 minutes on 5 threads.

=================================== =============== ===============
figure (flow's reports)             router          after repair
=================================== =============== ===============
setup (SS)                          +8.0 ps         +18.8 ps
hold                                -23.3 ps        +9.6 ps
pins over the slew limit (SS)       43 (sign-off)   0
detailed-route markers              0               0
=================================== =============== ===============

The repaired database is signed off (``signoff run signoff/dm_lane.toml -j 4
--record``, ``signoff.txt``): SIGNOFF PASS, 27 checks passed in both modes
at SS, TT and FF, IR drop 0.66% on VDD and 0.87% on VSS, utilization
46.1%.

The picture shows the router's database, before the repair.

.. image:: routed.png
