dm_dematcher: repair on the routed database
===========================================

The regrouped dematcher's detailed route ended with no marker
(``regroup.rst``). On its extracted wires the flow read setup -360.4 ps
(TNS -4,867.1 ps) and hold -19.2 ps before any repair. The worst path ran
from a table entry control to copy A's row register clock gates through an
AND2x2 driving 38.6 fF, whose 290 ps was mostly a slow transition.

Run
---

``make dm_dematcher-eco PARTITION_THREADS=10``, then ``make
dm_dematcher-final dm_dematcher-abstract`` for the second round, the final
stage and the views. The first round (``flow/scripts/partition_eco.tcl``)
reads the router's extracted wires and then:

* repairs clock slew (three leaf nets split once, 16 drivers upsized; the
  session still read 97.2 ps at one split net, whose parasitics are those of
  the whole net until the ECO route),
* puts five BUFx12f repeaters on ``scan_out``, whose chain ends 395 um east
  of its port on the west edge (``port_repeaters.tcl``),
* repairs slew and capacitance (123 buffers, 33 cells resized), which took
  setup from -360.4 to -167.8 ps,
* repairs setup to +0.1 ps (61 cells resized, 12 pin swaps) and hold to
  +10.0 ps on its own estimate (320 hold buffers),
* legalizes (largest move 24.3 um) and takes up the wires of the 3,100
  nets whose pins or cells changed (2,647 wires).

In the stopped run of the fourth pass, without the repeaters, setup repair
had ended at -44.7 ps on ``scan_out`` alone: the port's 395 um wire took
394 ps with a 1,182 ps transition, and the repair, which reads wire load
models for the nets it makes, could not rebuffer it (RSZ-0075).

The incremental global route ended with congestion and took the
non-default rule off four clock nets (GRT-0273), among them two spine tap
nets (``clknet_0_clk_spine_tap_0_out`` and ``..._1_out``). It took about
50 minutes, because the router retries its extra passes after each net.

The ECO detailed route then ran:

======= ======== ==========
pass    markers  minutes
======= ======== ==========
0       29,219   35
1       3,344    33
2       2,463    23
3       691      17
4       376      11
5       275      9
6       274      8
7       270      7
8       270      16
9       225      10
10      133      15
11      88       20
12      86       16
======= ======== ==========

It fell below 1,000 at pass 3, as the first route did (699), and then
stalled between passes 5 and 8 at about 270, most of them on M6 (49 shorts
and 36 end-of-line keep-outs at pass 7), where the spine and the
partition's supply pins run. The later passes cleared them more slowly
than the first route did (76 at its pass 8). The route was still running,
at 15 to 20 minutes a pass, when the fifth pass ended, so the round wrote
no database. The second round, the final stage, the views and the sign-off
run of the dematcher are still to come, and the next run starts this round
again from the router's database.

Repair at global route (sixth pass)
-----------------------------------

The sixth pass began on a new machine with an empty build, so every level
was rebuilt from the committed files. To keep the repair on the routed
database small, the dematcher's global-route script now repairs on the
wires of a first global route and then routes the repaired netlist afresh
(``flow/dm_dematcher/global_route.tcl``). It puts the five ``scan_out``
repeaters in before the first route, then repairs slew and capacitance,
setup and hold, and last the clock slew, whose edits are made in the
database (the repair commands stopped with EST-0104 on nets changed outside
them when the clock repair came first). The spine's cells are dont_touch
from the tree on, and the first try stopped with ODB-0368 on the root, so
the clock repair lifts that for its own edits.

``make dm_dematcher-grt PARTITION_THREADS=10`` (14 min 38 s):

=============================== ============ ============ =========
step                            setup ps     hold ps      overflow
=============================== ============ ============ =========
first route, before repair      -403.0       -28.2        37
after the data repair           +0.2         +10.0        -
the route that is kept          -74.2        -            24
=============================== ============ ============ =========

The data repair put in 163 buffers on 92 slew misses, repaired 14 setup
endpoints (59 cells resized, 41 of them to a faster threshold voltage, four
buffers, four pin swaps) and put in 355 hold buffers. The clock repair
made 18 upsizes over three passes and split four nets, the spine's root
among them, and left the worst clock sink at 84.4 ps at SS on its own
estimate (``clock_balance_2_290``, a BUFx8 at the end of its family). The setup figure of the route that is kept is the flow's own
report on its wires, after the clock repair.

That report also showed the cost of the root's split: the copy went to its
one sink's side, 48 um from the pin, and the clock port, which the
constraints drive from a BUFx4, then read 78.7 ps of slew and 43 ps of
delay at SS. The repair on the routed database now moves such a copy next
to the buffer it copies (``clock_slew_port_splits`` in
``flow/scripts/clock_slew_repair.tcl``), and a clock net with only one sink
is reported and left, where it used to stop the repair.

Route and repair on the routed database (sixth pass)
----------------------------------------------------

``make dm_dematcher-final dm_dematcher-abstract PARTITION_THREADS=11``
routed the repaired netlist with no marker in 15 router passes (1 h 31 min),
against 16 passes and 3 h 27 min on 8 threads in the fifth pass:

======= ======= ======= ======= ======= ======= ======= ======= =======
pass    0       1       2       3       4       6       8       10      14
======= ======= ======= ======= ======= ======= ======= ======= =======
markers 18,685  5,773   5,272   952     480     227     112     26      0
======= ======= ======= ======= ======= ======= ======= ======= =======

On the router's extracted wires, before any repair on them, setup read
-97.2 ps (TNS -1,377.3 ps) and hold -11.4 ps, against -360.4 ps and
-19.2 ps in the fifth pass. The first repair round then moved the root's
copy beside the root, upsized one levelling buffer three times (76.5 to
70.9 ps at SS), put in 78 buffers for slew and capacitance and 110 hold
buffers, and repaired setup to +0.9 ps (38 cells resized, seven pin swaps)
and hold to +10.0 ps on its own estimate. It touched 1,932 nets and took up
1,742 wires.
The ECO route ended with no marker in 17 passes (17,195 at pass 0, 256 at
pass 3, 1 from pass 12 to 15; about 80 minutes).

On the new wires, though, setup read -1,844.0 ps (TNS -344,484.3 ps). The
worst path runs through new hold buffers whose nets the incremental global
route had sent around the partition:

::

  u_rows_a/u_first/hold11340/Y (BUFx2)   68.0 fF  366.6 ps slew
  u_rows_a/u_first/_3307_/Y (INVx1)      52.7 fF  1,002.2 ps slew  1,264.5 ps
  hold11341/Y (BUFx2)                    67.2 fF  551.2 ps slew

``hold11340``'s output net joins two pins that lie within 6 by 5 um
(x = 50 to 55 um, y = 10 to 15 um), but its 329 route guides span x = 1.7 to
96.3 um and the partition's whole height, and its detailed route is
366.6 um long. ``net11340`` (pins within 5 by 5 um) has 401 guides over the
same area and 356.9 um of wire. The incremental global route reported
congestion and took the non-default rule off one gated clock net
(GRT-0273), so the new nets in copy A's corner found no room nearby and
were routed the long way round. The second round started on these wires
and was stopped, since it would only have repaired the detours.

The final database of this pass is therefore the router's own, without the
repair on its wires (``make dm_dematcher-final dm_dematcher-abstract
PARTITION_ECO=dm_lane PARTITION_THREADS=10``), and the dematcher is left out
of ``PARTITION_ECO`` until the repair is mended. Its sign-off run is in
``signoff.txt``.

The first sign-off run of that database failed structure, equiv, gatesim
and rtl on a loop through the ``scan_out`` repeaters, with two drivers on
``scan_out``. The repeaters were right, but the chain's first net had kept
the port's name, and the netlist writer joined it to the port.
``port_repeaters`` now gives the port's name to the net that reaches the
port (``port_net_names``), and ``flow/scripts/partition_port_names.tcl``
applied the same renaming to the router's database, which changes no
connection. The route stage's guard now also covers the two scripts that
the global-route hook sources, and when it saw them changed it dropped the
stage 5 results, as it should. The router's database was put back from a
copy taken just before the renaming, renamed again, and finished with the
flow's own ``do-finish`` and ``do-gds`` steps. From a checkout, ``make
dm_dematcher-final`` renames inside the global-route stage instead. That
rebuild was not run in this pass, so whether it gives the same route is not
known.

The detours were looked at again in two scratch sessions that repeat the
first round's data repair on the router's database and stop after the
incremental global route. With the route script's layer adjustments, 285 of
the 1,914 touched nets got guides reaching 20 um or more beyond their pins
(worst 155.6 um). With every adjustment set to 0, which gives the router
the layers' whole capacity, 305 did (worst 152.0 um), and the same gated
clock net lost its non-default rule. So the adjustments are not the cause,
and copy A's corner has no room left for the new nets however the layers
are set. The likely reason is that the incremental route counts the
existing nets' guides, which are wider than their wires, as used capacity.
That was not checked. The fix that this points to is a repair that needs no new route in
that corner: either the repair at global route takes the margin that the
extracted wires later need (hold and slew), or the repair on the routed
database routes the design again from a fresh global route. Neither was
run in this pass.

Seventh pass: a second repair at global route, and a full global route in the repair round
------------------------------------------------------------------------------------------

In the sixth pass the clock repair came last in the global-route stage and
took setup from +0.2 to -74.2 ps on the route that was kept, and the
extracted wires then read -97.2 ps. The seventh pass tried a stage that
routes the netlist a second time after the clock repair and repairs slew,
setup and hold again on those wires, with margins for what extraction adds (20% on slew and
capacitance, 30 ps of setup, 20 ps of hold). The clock repair itself aims
at 50 ps at SS rather than 62, since the routed wires read 71.3 ps at TT on
18 pins, and a split copy on the clock port goes beside the buffer it
copies. ``make dm_dematcher-final PARTITION_THREADS=8``:

=================================== ========== ========== =========
step                                setup ps   hold ps    overflow
=================================== ========== ========== =========
first route, before repair          -403.0     -28.2      42
after the data repair               +0.2       +10.0      -
second route, after the clock       -105.2     -7.6       31
repair
after the second repair             +31.1      +15.5      -
the route that is kept              -          -          58
=================================== ========== ========== =========

The clock repair split seven nets, the spine's root among them, and
upsized 44 drivers in three passes, and left the worst clock sink at
84.4 ps at SS on its own estimate. The second repair put in 161 buffers on
93 slew misses, resized 42 cells (30 of them to a faster threshold
voltage) and put in 107 hold buffers. It did not reach its 20 ps hold
margin everywhere (RSZ-0064), but hold ended at +15.5 ps.

The repair round on the routed database, tried on the sixth pass's router
database
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A repair round that calls a plain global route where the flow's used the
incremental one was tried in a scratch build on a copy of the sixth
pass's router database (fill taken out first), with the first round
unchanged: 110 hold buffers, 78 buffers for slew and capacitance, 38 cells
resized, 1,932 nets touched and 1,742 wires taken up. The route ended with
no marker in 10 passes (15,818 at pass 0, 1,794 at pass 2, 307 at pass 3,
13 at passes 7 and 8) on 5 threads. But the new wires read worse than the
router's:

=============================== ========== ========== =============
database                        setup ps   hold ps    setup TNS ps
=============================== ========== ========== =============
router's, before the round      -97.2      -11.4      -1,377.3
after the round                 -315.1     -2.7       -9,355.5
=============================== ========== ========== =============

A global route in a session that holds the routed wires routes only the
nets without wires. Its report showed a demand of 113,569 against the
partition's 2.64 million, 78,019 um of wire and 165 overflows, so the
untouched wires are obstacles to it and the touched nets in ``u_table`` and
along the row registers still went round them: 168 nets have guides
reaching 20 um or more beyond their pins (the incremental route gave 285).
The worst path now runs through ``u_table/net6440``, a repair buffer's
net from x = 186 to 292 um with 41.1 fF of wire, into the table's read
data:

::

     6   44.2   24.3   31.4  920.4 v u_table/place6441/Y (BUFx6f_ASAP7_75t_L)
     1    0.7   29.9  270.8 1191.2 v u_table/_1597_/Y (AO32x1_ASAP7_75t_L)
     ...
                34.6    0.1 1630.7 v u_table/tbl_rdata[22]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_L)
                            -315.1   slack (VIOLATED)

So neither form of the round suits this partition, where the channels that
the touched nets need are full of the untouched nets' wires. What is left
is a round that takes up every signal wire after the repair and routes the
whole netlist again, which costs a full detailed route (about 1.5 hours),
or a repair at global route with enough margin that the routed database
needs no round.

The route of the second repair
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The detailed route of the stage above ran on 8 threads, beside the trial,
and did not converge in the time the pass had:

======= ======= ======= ======= ======= ======= ======= ======= =======
pass    0       1       2       3       4       6       8       12      14
======= ======= ======= ======= ======= ======= ======= ======= =======
markers 25,603  7,445   7,160   2,190   1,339   892     570     337     335
======= ======= ======= ======= ======= ======= ======= ======= =======

Pass 14 ended at 275 and pass 15 was at 265 when the route was stopped,
after 3 hours 4 minutes, at 8 to 10 minutes a pass. The sixth pass's route
of the same placement had 952 markers at pass 3 and none after pass 14.
The second repair's 161 slew buffers and 107 hold buffers went in where the
route was already full: the kept global route had 58 overflows against 24,
19 of them in copy A's corner (x = 40 to 60 um, y = 0 to 20 um) and 30 in
the middle of the north edge beside the spine's root (x = 220 to 240 um,
y = 40 to 60 um). The markers at pass 12 were spread over M2 to M5
(eolKeepOut 147, shorts 80, spacing 45, cut spacing 32, end of line 33).

The stage was put back as it was in the sixth pass, so that the committed
flow rebuilds the dematcher that was signed off, and the dematcher's final
database is again the sixth pass's router database
(``PARTITION_ECO=dm_lane``). The next route of the dematcher starts from
the third tree trial (``clock_tree.rst``), which changes every clock net,
and its repair at global route has to leave room in those two places.

Eighth pass: a round that routes the whole netlist again, and one that routes the touched nets inside their own box
---------------------------------------------------------------------------------------------------------------------

Both rounds were run on the sixth pass's router database (the final
database of the seventh pass too), from the flow's own scripts, with the
round started through the flow's run target in the dematcher's build folder (``make -C
$FLOW_HOME ... run RUN_SCRIPT=flow/scripts/partition_eco.tcl``, the command
that ``make dm_dematcher-eco`` gives, since the folder holds no global-route
database for ``make`` to date the route by). The route mode is
``ECO_ROUTE_MODE`` in ``flow/scripts/eco_round.tcl``.

A round that routes the whole netlist again
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Mode ``reroute_all``, 11 threads, with setup and hold margins of 20 and
15 ps. It ran in a first form of the script (``ECO_REROUTE_ALL=1``, which
also wrote the new global route's database and its slack), since folded
into ``ECO_ROUTE_MODE``. The round repaired on the router's extracted wires as before (the
root's copy beside the root, one levelling buffer upsized three times, 78
buffers and 21 resizes for slew and capacitance, 66 cells resized and nine
pin swaps for setup, 615 hold buffers for the 15 ps margin), took up every
signal wire apart from the untouched clock nets' (47,503 wires), and routed
the netlist again with the flow's global-route settings: 33 overflows (24
in the sixth pass's route), 781,364 um. On that global route the round read
setup -98.9 ps (TNS -690.4 ps) and hold -18.1 ps, against +20 ps and +15 ps
on the old wires just before:

::

  u_table/place6731/Y (BUFx3_ASAP7_75t_SL)   20.9 fF   74.8 ps  170.1 ps
  u_table/place6168/Y (BUFx6f_ASAP7_75t_L)   21.7 fF   52.2 ps  180.5 ps
  u_table/tbl_rdata[27]$_SDFF_PP0_/D                             -98.9 ps slack
  u_drain/wire12719/Y (BUFx2_ASAP7_75t_L)    38.7 fF  253.8 ps
  u_drain/blk_data[37]$_DFF_P_/D                       522.0 ps slew  -98.0 ps

A new global route gives the long nets of the table and the drain new
wires, so the repair made on the old ones no longer fits them, and the round
would need another repair on the new wires, which is the same round again.
The detailed route was stopped in its first pass, and the idea was dropped
at global route (``make -C $FLOW_HOME ... run`` with the paths report, a
session of its own on the round's global-route database).

A round that routes the touched nets inside their own box
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Mode ``local``, 12 threads, setup margin 10 ps and the flow's hold margin
of 10 ps (``PARTITION_ECO_ARGS_dm_dematcher`` in ``flow/partitions.mk``).
Cells that the repair neither added nor resized are held in place during
legalization, so that only new and resized cells move, and each touched net
gets route guides over the box of its own pins, widened by four gcells
(2.28 um), on M1 to M6, in place of a global route. The untouched nets keep
their wires and guides. The excerpt is ``eco_local_round1.txt``.

The repair was the same as the sixth pass's first round (78 buffers and 21
resizes for slew and capacitance, 55 cells resized and nine pin swaps for
setup, 110 hold buffers; setup +11.7 ps and hold +10.0 ps on its own
estimate). Legalization moved 249 cells (largest move 25.7 um), and 502
nets were touched, against 1,932 when every cell could move. The detailed
route took 1 h 35 min and ended with no marker in 22 passes:

======= ======= ======= ======= ======= ======= ======= ======= ======= =======
pass    0       1       3       6       9       12      15      17      19      22
======= ======= ======= ======= ======= ======= ======= ======= ======= =======
markers 14,920  2,650   980     662     417     181     102     447     86      0
======= ======= ======= ======= ======= ======= ======= ======= ======= =======

Its later passes ran on one thread for most of their 8 to 10 minutes, in
a single congested window. On the new wires, extracted in the round's own
session, setup read -70.8 ps (TNS -269.4 ps) and hold +0.1 ps, against
-97.2 ps (TNS -1,377.3 ps) and -11.4 ps on the router's wires: no touched
net went round the partition this time. The worst path still runs from a
table entry control into ``u_table/tbl_rdata`` through a new repeater,
``u_table/wire12736`` (BUFx2, 60.1 ps), whose net then takes 156.9 ps into
an AO32: the repair sized the repeaters of new nets on wire load models
(EST-0027), which is short of what their wires turned out to be.

The database was finished in a scratch build (``do-finish do-gds``) and
run through sign-off in a scratch copy of the dematcher's configuration
that names those files (``signoff run ... -j 3 --out
build/signoff/dem_r1``):

=============== ================================== ==================================
check           sixth pass's router database       after this round
=============== ================================== ==================================
slack           setup -97.2 ps, 48 endpoints;      setup -70.8 ps, 13 endpoints (TNS
                hold -9.3 ps at FF                 -269.4 ps); hold passes
electrical      83 pins over the slew limit at SS  26 pins at SS (worst 0.464 ns at
                                                   ``u_table/_1511_/A1``)
clocks          71.3 ps at TT on 18 pins           67.5 ps at TT on 14 pins
routing, LVS    pass                               3 shorts on M4 and V4 (see below)
=============== ================================== ==================================

The shorts are new wires of this round drawn across the supply pins of
two memories: ``net12761`` (a hold buffer's net, VSS) and
``field_write_a[4]`` (VDD) over copy A's low memory at x = 36.9 to
41.4 um, and ``u_table/net12730`` (VDD) over copy B's low memory at x =
244.5 to 248.9 um. Both new nets have pins on either side of a memory, so
their box covered it on every layer, where the global router's guides never
cover a memory below M5. The detailed router reported none of them, and the
sign-off's routing and LVS checks did. The guides on M1 to M4 now leave out
every memory's outline, apart from the gcells round the net's own pins on a
memory (``eco_local_guides``; checked on these three nets in a session of
its own, not routed yet).

A second round on these wires (clock slew repair to 58.3 ps at SS, 15
resizes and five pin swaps for setup, 10 hold buffers, 60 touched nets) was
started and stopped after the router's first pass (2,428 markers), because
it would have kept the three shorts. The round also lacks a slew and
capacitance repair on the extracted wires, which the 26 slew misses need.

So the dematcher's final database is still the sixth pass's router
database, and ``PARTITION_ECO`` still leaves the dematcher out. What the
next run of the round needs is the memory-free guides, a second round that
repairs slew and capacitance as well as setup and hold on the extracted
wires, and repeaters for the long new nets sized on their box rather than
on wire load models.

Ninth pass: the first round again, guides clear of the memories
----------------------------------------------------------------

The first round ran again on the sixth pass's router database with the
guides that leave every memory's outline out on M1 to M4, apart from the
gcells round a net's own memory pins (``ECO_ROUTE_MODE=local``,
``SETUP_SLACK_MARGIN=10``, 12 threads, by the commands that ``make
dm_dematcher-eco`` gives). Its repair was the eighth pass's, edit for edit
(110 hold buffers, 78 slew buffers, 55 resizes, 502 nets touched, 500 given
guides), since only the guides changed. The detailed route started at half
the eighth pass's markers and then fell more slowly:

======= ======= ======= ======= ======= ======= ======= ======= ======= =======
pass    0       1       3       6       9       12      15      18      20      21
======= ======= ======= ======= ======= ======= ======= ======= ======= =======
markers 7,035   2,170   1,011   747     636     501     281     143     101     100
======= ======= ======= ======= ======= ======= ======= ======= ======= =======

From pass 9 on, each pass took 7 to 10 minutes with one or two threads
busy, in a few windows, whose markers are mostly end-of-line keep-outs and
shorts on M2 to M4 (pass 21: 51 end-of-line keep-outs, 19 shorts, 12
spacing, 12 end-of-line, 6 cut spacing).

Its pass 22, the router's first on guide tiles, had stood at 20% with 100
markers for over 45 minutes at the end of this pass, which stopped the
run, so the round wrote no database. The second round, with the clock groups levelled to 30 ps round
the flops' mean (``CLOCK_LEVEL_WINDOW_PS=30``, ``flow/partitions.mk``), has
not run. A dry run of the levelling on the eighth pass's local round 1
database (in a session of its own, edits not written) read the groups at
355.6 to 434.0 ps and the memory clock pins at 398.3 to 462.1 ps around a
mean of 406.0 ps; at 20 ps it made 49 edits in three passes and left the
groups at 385.5 to 418.8 ps and the memory pins at 396.7 to 421.5 ps, with
setup at -46.4 ps (from -70.8 ps) and hold at -3.2 ps on those wires before
any timing repair.

While the round ran, ``make handoff`` was started; its ``layout`` step
rebuilt the dematcher's global route into its build folder and began its
detailed route there, and was stopped before it wrote a database. The
router's database of the sixth pass (``5_2_route.odb``) is unchanged; the
folder now holds a global-route database dated after it, so the flow's own
route target would route the dematcher again.

Tenth pass: the eighth pass's first round, then a second round that routes its memory crossings again
-------------------------------------------------------------------------------------------------------

The first round keeps the plain box guides of the eighth pass, which routed
clean in 22 passes, and the second round now finds every net whose wires
lie on M1 to M4 over a memory's outline, apart from the gcells round its own
pins there (``eco_memory_crossings`` in ``flow/scripts/eco_round.tcl``),
takes up their wires and routes them again with the rest of its touched
nets, inside guides clear of the memories. After its route the round fails
if any net still lies over a memory. On the eighth pass's round-1 database
the search names five nets, the three that sign-off found shorted and two
M4 wires over the word buffers' register files (one of them,
``u_table/net6741``, is also in the sixth pass's router database, which
passes sign-off's routing and LVS checks, so the search is stricter than
those checks):

::

  memory crossing: field_write_a\[4\] over u_rows_a/u_ram/u_low on M4 at (36.960 26.112) to (41.304 26.136) um
  memory crossing: u_table/net6741 over u_drain/u_buffer0/u_regfile on M4 at (191.088 28.464) to (194.709 28.488) um
  memory crossing: u_table/net12730 over u_rows_b/u_ram/u_low on M4 at (244.512 39.120) to (248.856 39.144) um
  memory crossing: net12761 over u_rows_a/u_ram/u_low on M4 at (36.912 27.216) to (41.352 27.240) um
  memory crossing: u_table/net12768 over u_drain/u_buffer1/u_regfile on M4 at (234.288 28.272) to (236.376 28.296) um

On the sixth pass's router database it names only ``u_table/net6741``.

The first round's database is the eighth pass's (``5_4_eco_r1a.odb`` and its
extracted SPEF, made by the commands of ``make dm_dematcher-eco`` with 12
threads); the script's first-round path is the one that made it, and it
was not run again in this pass. The second round ran with 12 threads
(``ECO_ROUTE_MODE=local SETUP_SLACK_MARGIN=10 CLOCK_LEVEL_WINDOW_PS=30``).
Its repair on the first round's extracted wires:

::

  after round 1: setup -70.8 ps, hold 0.1 ps, 1 clock nets over the slew limit, 41 pins over the slew limit,
    0 over the capacitance limit, 13 clock groups or memory pins outside the window, 5 nets over a memory
  clock level round 0: 13 edits, flops' mean 406.0 ps, window +-30 ps
  clock level round 1: 3 edits, flops' mean 406.4 ps, window +-30 ps
  clock level round 2: 0 edits, flops' mean 406.5 ps, window +-30 ps
  repair_timing -setup: final WNS +10.3 ps (10 resized, 4 pin swaps)
  repair_timing -hold: 9 hold buffers, final WNS +10.0 ps
  eco round 2: 78 nets touched (4 of them only to be routed again), 53 wires taken up,
    48111 cells held in place, 76 nets given local guides

The levelling put a buffer in front of 13 groups that were 30.7 to 50.4 ps
before the flops' mean and took two levelling delays out of the late
clock pins of ``u_drain/u_buffer1/u_regfile`` (442.8 and 462.1 ps; the
read clock then read 437.6 ps and lost one more).

The router fell as it did on the same input twice (the first run with the
guides as one box a layer, the second with them cut into tiles):

======= ======= ======= ======= ======= ======= =========================
pass    0       1       2       3       4       5 (first guide-tile pass)
======= ======= ======= ======= ======= ======= =========================
markers 1,577   592     590     111     73      stalled
======= ======= ======= ======= ======= ======= =========================

Pass 5 is the router's first on guide tiles, which it runs once the markers
are under 100: it takes every guide of a net in a marker that touches the
marker as the box of one worker and merges the boxes that meet. A debugger
on the running router read the box of the one worker still routing as
(0, 5.13) to (104.88, 27.93) um, copy A's corner from the partition's west
edge to past ``u_rows_a/u_ram/u_low`` (11.23 to 44.48 um), and that worker
ran on one thread for the whole time, in the maze search of a single net.
Two of the re-routed nets cross that memory: ``net12761`` (the round-1
repeater ``wire12762`` at x = 61.3 um drives ``u_table/_1984_/A1`` at
x = 4.0 um and six engine pins at x = 59 to 61 um) and
``field_write_a[4]``. The memory blocks M1 to M4 over its whole outline
(its obstructions) from y = 1.1 to 47.9 um, so within its guides such a net
can cross only on M5 or M6. The first run was stopped after 31 minutes in
pass 5, and the second run with tiles of seven gcells (3.99 um), the
router's own worker size, after 66 minutes in pass 5: the tiles did not
shrink the worker, since the merge joins every tile that meets another.
Neither run wrote a database.

The region is not short of tracks. On the eighth pass's round-1 database
(a session of its own that sums each layer's signal wire inside a box),
over ``u_rows_a/u_ram/u_low`` between y = 5.13 and 27.93 um the signal
wires fill 46.2% of M6's track length and 3.3% of M5's (M5 straps cover
22.4% of the area), and in the strip between the partition's west edge and
that memory they fill 8.4% to 29.1% of M2 to M6. So the stall is the
router's handling of one large worker, not a full corner.

A diagnostic run of the same round in a scratch copy of the build folder
(10 threads) left the five crossings in place and routed only the repair's
own 74 touched nets: 1,433, 564, 581, 103 and 86 markers in passes 0 to 4,
and its first guide-tile pass then stood at 30% with 86 markers for 7
minutes when it was stopped at the end of this pass. It therefore does not
tell whether the crossing nets alone cause the stall.

So the dematcher's final database is still the sixth pass's router
database. What the stall points at is the route of the nets that must cross
a memory: inside guides that leave the memory out on M1 to M4, they have to
climb to M5 or M6 over it, and the router's guide-tile pass gives that
whole corner to one worker. A next attempt would route those few nets with
the global router's own guides, which cross the memories on M5 and M6 as
the sixth pass's route did, or would move the round-1 repeater that drives
``u_table/_1984_`` across the memory to the memory's west side, before any
other change.

Eleventh pass: what made the guide-tile worker, and guides cut to the router's tile
-------------------------------------------------------------------------------------

Every run of this pass repeated the tenth pass's second round on the eighth
pass's round-1 database (12 threads, ``ECO_ROUTE_MODE=local
SETUP_SLACK_MARGIN=10 CLOCK_LEVEL_WINDOW_PS=30``, by the commands that
``make dm_dematcher-eco`` gives). The repair is the same in each, edit for
edit (13 + 3 levelling edits, 10 resizes and 4 pin swaps for setup, 9 hold
buffers, 78 touched nets, setup +10.3 ps and hold +10.0 ps on its estimate);
only the guides and the route changed.

A probe first (a session of its own on the round-1 database, nothing
written): a plain global route in a session that holds the routed wires
routes only the nets without wires and keeps every other net's guides. With
the five memory crossings' wires taken up it routed those five nets in
5 s, with 0 overflow, and crossed ``u_rows_a/u_ram/u_low`` on M6
(``field_write_a[4]`` from x = 6.3 to 95.2 um, over the memory at y = 29
and 39 um).

- Run 3. Guides: a box over the pins for 71 touched nets, the global
  router's guides for the five crossings. Route: the router's own schedule,
  1,571 / 569 / 541 / 79 markers in passes 0 to 3. Pass 4, the first
  guide-tile pass, stood 22 minutes in the setup of one worker, (0, 0) to
  (104.88, 31.35) um; stopped.
- Run 4. Guides: the global router's corridors, widened by two gcells and
  clear of the memories, for all 76 touched nets with a wire. Route: the
  router's own schedule, 1,742 / 605 / 560 / 108 / 98 markers in passes 0
  to 4. Pass 5, the first guide-tile pass, stood in the setup of one
  worker, (0, 5.13) to (104.88, 24.51) um; stopped.
- Run 5. Guides as run 4. Route step by step (``drt::step_dr``): the
  router's passes 0 to 3, then, below 110 markers, only tile passes that
  reroute the nets without wires (mode 3) or every net in 5- and 3-gcell
  tiles round the markers (mode 1), and the router's marker passes (mode
  0) above 110. The lowest count was 67 after step 9, then 69, 81, 81 and
  86 after steps 10 to 13; stopped in step 14.

A debugger on the router read each stalled worker's box, as in the tenth
pass, and each stood in ``initMazeCost_connFig``, the setup of its cost
grid, on one thread. Run 4 showed that the worker is not the touched nets'
own box: with every touched net in a corridor one route wide, the worker
still ran the partition's west 105 um. The router's guide-tile pass (read
in its source, ``FlexDR::guideTilesFlow``) takes, for every marker, each
guide of each net in it that meets the marker, and merges boxes of one
direction that meet, again and again; a guide in the database runs the
whole length of a net's route on a layer, so the long routes of the
untouched nets in copy A's corner chain into one box. Run 5 kept off that
pass (its flow is chosen by the router from the marker count, and only the
modes that reroute the nets without wires or every net stay on whole-die
tiles), but those modes do not mend markers between an untouched net and a
new cell, and the count went up and down between 67 and 167.

So the round now cuts every signal net's guides into pieces of at most
seven gcells before the detailed route (``eco_split_guides`` in
``flow/scripts/eco_round.tcl``; on the round-1 database 14,998 nets, 626,743
guides into 807,578, in 10 s). The router joins a net's pieces on a layer
again when it builds its route guides, so routes follow the same guides,
but a guide-tile worker takes only the pieces at its markers. The touched
nets keep the global router's corridors, widened by two gcells and clear of
the memories on M1 to M4 apart from the gcells round their own memory pins
(``eco_global_guides``), in place of a box over their pins.

Run 6, with the cut guides (the committed flow; ``make dm_dematcher-eco``
commands, 12 threads), routed clean:

======= ======= ======= ======= ======= ======= ======= ======= =======
pass    0       1       2       3       4       5       6       7       8
======= ======= ======= ======= ======= ======= ======= ======= =======
markers 1,742   605     560     108     98      17      1       1       0
======= ======= ======= ======= ======= ======= ======= ======= =======

Passes 5 to 8 are guide-tile passes; pass 5 took 17 min 26 s, the others
under 2 minutes each, and the route 54 min 53 s in all. After it no net
lies over a memory (``eco_memory_crossings``). Its extraction, in a session
of its own, read setup -126.4 ps (TNS -383.5 ps) and hold -1.2 ps.

Sign-off on its final database (``signoff run signoff/dm_dematcher.toml -j
8 --record``, ``eleventh_pass_signoff.txt``): SIGNOFF OPEN on slack, clocks
and electrical, 25 checks passed, DRC and LVS among them.

=============== ================================== ==================================
check           sixth pass's router database       after both rounds (this pass)
=============== ================================== ==================================
setup, func SS  -97.2 ps, 48 endpoints,            -126.4 ps, 10 endpoints,
                TNS -1,377.3 ps                    TNS -383.5 ps
hold, FF        -9.3 ps, 13 endpoints              -1.2 ps, 1 endpoint
electrical      83 pins over the slew limit at SS  46 at SS (worst 0.465 ns at
                (worst 0.555 ns)                   ``u_table/_1511_/A1``), 31 at TT,
                                                   41 at FF
clock slew, TT  71.3 ps on 18 pins                 94.2 ps on 18 pins
                                                   (``u_drain/blk_data[8]``)
DRC, LVS        pass                               pass
=============== ================================== ==================================

The counts of misses fell for setup, hold and slew and stayed at 18 clock
pins, but two worst figures grew, each from an edit of the second round
that its estimate did not judge right:

- Clock slew: the 18 pins are one group of ``u_drain`` registers, 46 um
  tall at the partition's west edge. The levelling put a buffer in front of
  it (``clock_level_1_14``, a BUFx4f) in place of its BUFx16f driver's
  direct drive, and the BUFx4f drives the group's whole net. The levelling
  (``flow/scripts/clock_level.tcl``) takes one buffer size for every group;
  the fix is to size the new buffer to the group it drives, at least as
  its old driver was, before the clock slew repair reads it.
- Setup: the worst path runs the table's read data along the partition
  (``u_table/wire12725``, a BUFx2 at x = 275.7 um, drives
  ``u_table/place6166`` at x = 158.1 um, 29.9 fF and 148 ps of slew, then
  156 ps in ``place6166``). The round upsized ``place6166`` (BUFx6f to
  BUFx12f) on estimated wires, which raised the load on that 117-um net,
  and the repair did not resize its BUFx2 driver, which the first round had
  sized on wire load models. The next round needs those long table nets
  repaired on their extracted wires (driver sizes, or repeaters on M5 and
  M6).

The final database of the dematcher is now this one, since it has no
router marker, no memory crossing and the repair on its routed wires; the figures
above are its open items (fewer endpoints and pins in three classes, a
worse worst figure in two). Its views were written again from it (slow, typ
and fast, one corner a session), and ``PARTITION_ECO`` now names the
dematcher, with its rounds pinned to 12 threads. A third run of the second
round, with the levelling sized to its group and the table's long nets
repaired on the extracted wires, is the next step; it was not run in this
pass.

Twelfth pass: the chain rebuilt from an empty build folder
----------------------------------------------------------

The build folder of the eleventh pass was lost with its machine, so the
dematcher was built again from synthesis by the committed flow (``make
dm_dematcher-final dm_dematcher-abstract``; every stage on 11 threads, the
rounds on 12), beside the lane's rebuild on 4 threads. Placement, the tree
and the global route came out as recorded in the sixth pass: setup -29.9 ps
and hold +1.4 ps after the tree with 2,190 hold buffers, and at global route
-403.0 / -28.2 ps before the data repair, +0.2 / +10.0 ps after it, and
24 overflows with setup -74.2 ps on the route that is kept.

The detailed route ended with no marker in 15 passes (1 h 35 min, peak
24.3 GB), as in the sixth pass, but not along the same path:

=========== ======= ======= ======= ======= ======= ======= ======= ======= =======
pass        0       1       2       3       4       6       8       10      14
=========== ======= ======= ======= ======= ======= ======= ======= ======= =======
sixth pass  18,685  5,773   5,272   952     480     227     112     26      0
this pass   23,342  6,003   5,465   973     480     235     112     26      0
=========== ======= ======= ======= ======= ======= ======= ======= ======= =======

The same count came out at pass 0 in an earlier start of this rebuild that
was cut off by a machine restart, so the router repeats itself on this
machine at 11 threads. The sixth pass's database was made on another
machine, and its files went with it, so the two cannot be compared shape
for shape. Its extracted wires, read in a session of their own before any
repair, give the sixth pass's figures exactly (setup -97.2 ps, TNS
-1,377.3 ps, hold -11.4 ps), and the first round's repair was nearly the
same as the eighth pass's on the sixth pass's database: 78 buffers and 21
resizes for slew and capacitance, 110 hold buffers, and 500 touched nets
(502 there).

The first round's repair commands took under a minute. Its route of the
500 touched nets inside their own boxes fell slowly after pass 3. Passes 0
to 3 took 8 to 14 minutes each with 7 to 11 threads busy on average (the
router's cpu time over its elapsed time); from pass 4 on each pass
took 9 to 25 minutes with a cpu time of only 17 to 28 minutes. A debugger
attached in pass 12 found one thread busy, in the maze search of a single
net (``FlexGridGraph::search`` under ``FlexDRWorker::routeNet``), and the
other eleven waiting for it, so each of these passes waits on one worker:

======= ======= ======= ======= ======= ======= ======= ======= =======
pass    0       1       3       5       7       9       11      12      13
======= ======= ======= ======= ======= ======= ======= ======= =======
markers 14,837  2,635   924     805     736     570     489     463     389
minutes 14.2    12.0    11.9    9.8     9.8     11.7    12.4    18.5    24.7
======= ======= ======= ======= ======= ======= ======= ======= =======

The eighth pass's first round on the sixth pass's database fell the same
way (980 at pass 3, 417 at pass 9) but ended at 0 in 22 passes and 1 h
35 min, with passes of 8 to 10 minutes. Here the passes grew longer as the
count fell, and after 14 passes and 2 h 55 min of routing, with 389
markers left, the run was stopped so that the pass could land. The second
and third rounds, the levelling with the leaf's own master, and a sign-off
run on the rebuilt database have not run. The build folder keeps the
routed database, so a later run starts from the first round, which is the
step to shorten first.

Fourteenth pass: the first round in the global router's corridors
-----------------------------------------------------------------

The first round ran on the thirteenth pass's router database (the build
folder had kept it) with the guides that routed the eleventh pass's second
round clean: each touched net takes the global router's own corridor,
widened by two gcells and clear of the memories on M1 to M4, and every
net's guides are cut into pieces of seven gcells (``eco_round`` with
``clear_memories``; ``make dm_dematcher-eco PARTITION_ECO="dm_lane
dm_dematcher"``, 12 threads). Its repair was the twelfth pass's, edit for
edit: 67 + 11 slew buffers and 21 resizes, 55 resizes and nine pin swaps
for setup (+11.7 ps on its estimate), 110 hold buffers for the 10 ps
margin, 500 touched nets, 47,873 cells held in place. The global router
routed the 498 touched nets with wires in 4 minutes (6 overflows, 28,946
um), and the detailed route ended with no marker in 8 passes and 1 h 16
min:

======= ======= ======= ======= ======= ======= ======= ======= =======
pass    0       1       2       3       4       5       6       7
======= ======= ======= ======= ======= ======= ======= ======= =======
markers 7,047   1,186   1,086   104     48      1       1       0
======= ======= ======= ======= ======= ======= ======= ======= =======

The twelfth pass's box guides over the same 500 nets had 14,837 markers at
pass 0 and 389 after 14 passes and 2 h 55 min, when that run was stopped.

The first run of this round then failed its own crossing check after the
clean route, on ``u_table/net6741``, an M4 wire of the router's own
database over a register file that sign-off's routing and LVS checks pass
(named in the tenth pass too), and so wrote no database. The check now
judges only the nets that the round routed, since every other wire is the
router's or an earlier round's and the second round's search before its
repair judges every net, and a failed round keeps its database as
``eco_roundN_rejected.odb``. Run again, the round gave the same repair and
the same router passes, edit for edit and marker for marker, and none of
its 498 routed nets lies over a memory.

Its extracted wires (``partition_eco_extract.tcl``, a session of its own)
read setup -219.8 ps (TNS -3,838.3 ps) and hold -1.6 ps, against -97.2 ps
(TNS -1,377.3 ps) and -11.4 ps on the router's wires, with 116 pins over
the slew limit, one clock net over it and 13 clock groups or memory pins
outside the levelling window. The worst path (a session of its own on
``5_4_eco.odb`` and its SPEF, slow corner) runs from a table entry control
to ``u_table/tbl_rdata[21]``:

::

  clock network delay at the launch       398.0 ps, at the capture 318.2 ps
  u_table/wire12737/Y (BUFx2, new)        36.0 fF  180.0 ps slew    55.0 ps
  u_table/_1627_/Y (AO32x1)                                        100.4 ps
  u_table/_1628_/Y (AO221x1)              29.6 fF  256.1 ps slew    93.7 ps
  u_table/_1629_/Y (OR4x2)                                         227.8 ps
  slack                                                           -219.8 ps

Two causes stand out. The capture registers' clock group
(``clock_balance_3_343``) is 80 ps earlier than the table's entry
controls behind their clock gate, which the second round's levelling
reads (367.9 ps, 38.7 ps before the flops' mean) and moves. And some
touched nets went the long way round: the global router, in a session
that holds every routed wire, found the gcells of the table full and sent
short nets out of them. ``runs/tools/net_lengths.py`` on the router's and
the round's databases counts 1,451 changed nets (188 new), and 13 nets
present in both whose wire grew by half and by at least 20 um, among them
``u_table/_0519_`` from 0.6 to 168.7 um (pins' box 4.6 um),
``u_table/_0516_`` from 0.5 to 140.3 um and ``u_rows_b/u_first/_0276_``
from 11.5 to 137.7 um; the round's new repeater nets on the worst paths
are up to 1.8 times their pins' box (``u_table/net12725``, 176.6 um for a
box of 99.6 um). The box guides keep a net within four gcells of its
pins' box; the eighth pass's box round on the sixth pass's database read
-70.8 ps. Whether the detours alone make the difference between the two
figures was not measured.
