dm_dematcher: global route after the tree
=========================================

The dematcher still does not route. Its global route after the tree kept
2,362 overflows in the first pass of the flow (``clock_tree.rst``). This
session found the main cause in the placement and cut the overflow to about
900, not to zero, so the dematcher has no routed database, no GDS and no
sign-off run yet.

Cause
-----

Left free, the placer put the drain (1,349 um2 of cells) between the copies
at x = 174 to 236 um, and pulled copy B's twelve engines towards it, to
x = 200 to 290 um, while copy B's row register stayed in its channel at
x = 331 to 366 um (``unfenced_tree.png``). Every bit of copy B's 510-bit row
then crossed 50 to 130 um of the die to reach its engines. Copy A's engines
stayed near their channel. The global route's overflow was on the
horizontal layers (M4 707, M6 1,518).

.. image:: unfenced_tree.png

Changes
-------

* Each copy's row register and its engines are fenced to the copy's span
  for global placement (an inclusive region, ``macro_place.tcl``). The
  fences are taken off before legalization (``release_fences.tcl``): with
  them the legalizer ran for over ten minutes without finishing, and before
  that it could not reach fenced cells left over a memory (DPL-0017).
* The target density is 0.5, since the fenced cells fill about 44% of a
  copy's free rows.
* The partitions' grid and global-route reserve changed with the lane's
  (``runs/dm_lane/route.rst``): M5 straps every 5.4 um, M6 every 8.64 um,
  M2 and M3 with more in reserve, M4 to M6 with less.

Results
-------

Total overflow in the global route's congestion reports, after 5 and 10 of
its extra passes. The trial re-built the grid and re-routed the fenced tree
database of the same session; the full runs were placed and built again.

============================================================== ======== ======== ========
run                                                            pass 5   pass 10  pass 15
============================================================== ======== ======== ========
fenced, old grid and reserve (full run)                        7,876    6,652    6,446
fenced, new grid and reserve (trial on that tree database)     1,416    841      930
fenced, new grid and reserve, memories flipped (full run)      3,128    1,893    2,267
============================================================== ======== ======== ========

In the trial the overflow stayed at 841 to 966 up to the twentieth pass,
356 of it in copy A's channel at y = 0 to 16 um, where both memories' read
data (the lowest 12 um of the pin edge, 256 bits each) enter the channel.
Flipping the memories to bring the read data in at the top moved the
overflow to the top of the channel and the rows above the memories, and
doubled it, so the committed flow keeps them upright. The flipped run's
tree had setup +9.6 ps, hold +8.2 ps with 936 hold buffers, and clock
groups at 421 to 445 ps with 416 buffers.

Full run of the committed combination
-------------------------------------

The committed combination was then run in full (``make dm_dematcher-final
PARTITION_THREADS=8``). After the tree, setup was -0.7 ps and hold +6.8 ps
with 1,245 hold buffers, and the clock balance gave 105 groups at 442 to
459 ps with 404 buffers. The global route's overflow fell with the extra
passes, but not to zero:

=================================== ======== ======== ========
run                                 pass 5   pass 10  pass 15
=================================== ======== ======== ========
committed combination, full run     903      379      212
same, clock nets at normal spacing  888      350      408
=================================== ======== ======== ========

With overflow left after its passes, the global router takes the double
spacing off one clock net and runs all of its passes again, one net at a
time. Three such rounds of 25 passes took 50 minutes without an end, so
the 178 clock nets with a non-default rule now keep the usual spacing from
the start, and the global route stops after 15 passes with its overflow
(``flow/dm_dematcher/global_route.tcl``). The last report had 329
overflows, 189 of them horizontal in copy B at x = 300 to 340 um above
the west memory, where the channel's row register meets the engines, and
most of the rest in copy A where the read data enters the channel. Two
of the flow's later steps had to be kept from stopping on that overflow:
the incremental route round the power recovery (off here) and the antenna
repair (the kit has no antenna rules). The detailed router is capped at
20 passes.

Detailed route
--------------

The detailed route started from that global route did not converge within
the session. Its first three passes took 25, 27 and about 20 minutes on 8
threads:

::

  [INFO DRT-0199]   Number of violations = 28259.
  [INFO DRT-0199]   Number of violations = 11040.
  [INFO DRT-0199]   Number of violations = 11355.

It was stopped there and started again with two passes only
(``make dm_dematcher-final PARTITION_THREADS=10
PARTITION_ROUTE_ARGS_dm_dematcher=DETAILED_ROUTE_END_ITERATION=2``), so that a
routed database, dirty as it is, stands for the next passes to start from.
Its passes gave the same counts as above (28,259, 11,040 and 11,355, since
the cap counts from pass 0), and it wrote the final database, netlist, SPEF
and a GDS with those markers. The scan shift of its final netlist passes
(4,114 flops, ``make scan-shift-dm_dematcher``).

Floorplan trials at global route
--------------------------------

Two changes to the floorplan were tried on a copy of the flow, each placed,
clocked and globally routed from the same synthesis (5 threads, 15 extra
passes), against the committed floorplan rebuilt in the same session:

=========================================== =========== ============ ================ ===================== ===================
floorplan                                   setup, tree hold buffers overflow         router passes 0, 1, 2 outcome
=========================================== =========== ============ ================ ===================== ===================
committed (engine channel 45 um)            -0.7 ps     1,245        408 (pass 15)    28,259, 11,040        kept
engine channel 80 um                        -55.0 ps    2,203        1,761 (pass 10)  not run               stopped at pass 10
strips above both west memories kept free   -51.6 ps    707          43 (pass 15)     29,431, 13,863,       stopped
                                                                                      15,506
=========================================== =========== ============ ================ ===================== ===================

The wider channel spread the engines away from the memories and packed
their wiring at copy A's west memory's pin edge (1,423 of 1,761 overflows
at x = 80 to 100 um, y = 0 to 32 um). Keeping logic out of the strips above
both west memories, as above copy A's east one, cut the global route's
overflow almost tenfold, but the detailed router's markers did not follow:
after its first three passes it had more than the committed floorplan
(15,506 against 11,355), mostly on M2 to M4
(shorts, end-of-line and metal spacing). That points to the density of
pins inside the engine channel rather than to the overflow, though the
markers' places were not read, since a stopped run writes no report. Its
setup miss after the tree is on ``scan_out`` alone: the chain's last flop
sits in copy B's engines and the 350 um wire to the port was left
unbuffered. Both trials were stopped and the floorplan stays as committed.

The committed floorplan was then routed again with two router passes
(``make dm_dematcher-route PARTITION_THREADS=8
PARTITION_ROUTE_ARGS_dm_dematcher=DETAILED_ROUTE_END_ITERATION=1``), to
give the final database, GDS and views that the top and sign-off read.

Open
----

The dematcher has no clean route, no GDS from a clean route and no sign-off
run. The overflow that is left sits where a 510-bit row meets twelve engines
in a 45 um channel, in both copies, so the next steps are in the floorplan:
a wider engine channel, or the row register split between the channel's two
halves, judged at global route.

Final database of this pass
---------------------------

The two-pass route left 11,040 markers (``5_route_drc.rpt``). Read by place,
7,289 of them lie in copy A's engine channel (x = 80 to 140 um), 2,177 in
copy B's (x = 320 to 380 um) and about 1,000 between the copies; by kind,
5,518 are end-of-line keep-outs, 1,947 shorts and 1,216 metal spacing, on
M2 (3,977), M4 (3,250) and M3 (2,048). That is the pattern of the lane's
first route (``runs/dm_lane/route.rst``), which the lane cleared with a lower
target density, more reserve on M2 and M3 and a sparser M5 grid; copy A's
channel, which also carries copy B's results west, is the one to open first.
The flow's final report on its parasitics gives setup -100.8 ps (TNS
-444.7 ps; ``amp_sof`` into copy B's low memory) and 152 slew violations.
The scan shift of its final netlist passes (4,114 flops).

The routed dematcher (``final_routing`` picture of the flow's final report,
scaled down); the white crosses are the router's markers, thickest in
copy A's engine channel:

.. image:: routed.png
