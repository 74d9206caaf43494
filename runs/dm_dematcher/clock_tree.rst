dm_dematcher: scan and clock tree
=================================

The swap after the floorplan turned all 4,114 flops into SDFHx1, stitched
into one chain after global placement. A soft placement blockage now keeps
logic out of the 16 um strip above copy A's east macro, where the global
route overflowed before (``placement.rst``). A hard one covered the well
taps of those rows, and detailed placement stopped on them:

::

  [WARNING DPL-0004] Placed in rows check failed (29).
  [ERROR DPL-0033] detailed placement checks failed.

Trees
-----

Timing is at SS for setup and FF for hold, from placement parasitics.

=================================== ========= ========= ================ ===============================
tree                                setup ps  hold ps   hold buffers     what it showed
=================================== ========= ========= ================ ===============================
stock tree, memories on the gates'  -155.3    -480.4    1,320            word buffers' clock on a 740 ps
input net                                                                wire; one net driving eleven
                                                                         leaf buffers 150 um apart
repeaters every 60 um, clusters of  -57.2     -57.2     8,535, stopped   tree 296 to 402 ps, memories
20 within 30 um                                         (RSZ-0060)       364 to 418 ps
same, groups levelled with a        -         -         -                runaway: means 510 to 723 ps
moving target                                                            after 1,201 buffers
free leaf, fixed balance target,    +8.6      -102.4    none             committed flow
hold left for the routed database
=================================== ========= ========= ================ ===============================

With the stock settings, ``clknet_1_0_0_clk_regs`` drove eleven leaf
buffers from x = 25 to 174 um, and its far leaves came about 200 ps after
its near ones. Repeaters every 60 um and smaller clusters took the flops to
296 to 402 ps. Levelling the clock groups against a target that was measured
again in each round ran away, because a gate behind another gate moves with
it. With the target fixed before the first buffer, 215 buffers brought the
104 groups to means of 381 to 416 ps. The setup figures above include
``scan_en`` into every SE pin, which the flow now leaves to sign-off's shift
mode (a setup-only false path in the flow, not in sign-off's constraints).

Global route after the tree
---------------------------

The global route of the levelled tree (the committed flow, with 215 balance
buffers and no hold repair) did not clear its overflow in 30 extra
iterations, nor in 30 more with the clock tree's non-default rules taken
off. A run with ``-allow_congestion`` and five extra iterations took 15.8
minutes on 8 threads and stopped in the flow's incremental route after
power recovery:

::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
  M2              530436        265704           50.09%             2 /  0 / 106
  M4              509072        238493           46.85%             3 /  0 / 707
  M6              417334        174004           41.69%             2 /  0 / 1518
  Total          2577133       1041131           40.40%             8 /  4 / 2362
  [ERROR GRT-0116] Global routing finished with congestion.

That is ten times the 212 overflows of the placement without scan and tree,
and most of it is on the horizontal layers M4 and M6, which carry the long
east-west nets of a 407 um strip and lose 26% and 32% of their tracks to the
grid. The dematcher has no routed database, no GDS and no sign-off run in
this session.

Regrouped tree against its budget
---------------------------------

The specification gives the dematcher 325 +- 20 ps from its pin to its
registers at SS. The regrouped tree put its groups at 384 to 403 ps after
the tree. Two clock paths from a ``report_checks`` session on the routed
database (``5_2_route.odb`` with its extracted wires, before the repair)
show where the time goes:

============================================ ========== ==========
stage                                        free group gated group
============================================ ========== ==========
pin to spine tap (root, repeater, 2 levels)  180.6      186.6
tree builder's levels above the group        50.9       87.4
levelling buffers                            172.2      50.5
clock gate                                   -          33.8
tree builder's levels below the gate         -          67.0
register clock pin                           403.7      425.2
============================================ ========== ==========

The gated groups set the level: behind a tap they pass two levels of the
tree builder, the gate and two more levels, so they lie about 239 ps behind
their tap. The free groups are then brought to them with up to nine BUFx4f
levelling buffers (172 ps on the path above). The spine itself takes about
180 ps, of which the root and its repeater take 76 ps on the 100 um from
the pin to the first level. To reach 325 ps the gated groups must lose
about 100 ps: a spine of one stage less with the gates fed straight from
the taps (one level above the gate instead of two), and the gates' own
fan-out trees kept to one level by placing each gate at its flops'
centroid. This was not tried in this pass.

Gates on taps of their own (trial)
----------------------------------

The sixth pass tried the first half of that idea on the committed placement
(``3_place.odb``) in a scratch build, with the committed flow but for the
spine script: in each eighth of the partition, the clock gates' clock pins
were taken off the tap and given a BUFx16f of their own, placed at the
gates' centroid and fed from the same spine level as the tap, so that no
tree builder level lies above a gate. The spine kept its depth.

=================================== ================= ========== =============
tree                                group means (SS)  levelling  hold buffers
=================================== ================= ========== =============
committed (taps feed gates)         384 to 403 ps     410        2,190
gates on taps of their own          369 to 386 ps     490        2,346
=================================== ================= ========== =============

It gained 15 ps. Before levelling, 113 of the 156 group means lay between
330 and 380 ps, and the latest were the field gates of copy B's second row
register (``u_rows_b/u_second/g_field[8..16]``, 377 to 379 ps), which set
the levelling target. The clock path of a flop behind another field gate of
that register (``g_field[0]``, 364.9 ps before levelling; the capture side
of a setup check, early delays, ps from the clock edge) shows why the gates
gained so little:

::

  clk (in)                                              4.2
  clk_spine_root/Y (BUFx16f)                           26.7
  clk_spine_1_1_repeater_1/Y                           68.4
  clk_spine_1_1/Y                                     106.6
  clk_spine_2_3/Y                                     144.8
  clk_spine_gates_6/Y (40 gates, 61 fF, 60.8 ps slew) 194.0
  clock_balance_0_134/Y (at the gate)                 256.4
  clock_balance_1_280/Y                               273.9
  u_rows_b/u_second/g_field[0].u_gate/u_icg/GCLK      300.7
  two tree levels below the gate, flop clock pin      356.6

The 40 gates of that eighth hang on 61 fF, whose wire to the far gates
takes about 60 ps, and the spine still takes about 150 ps to its last level.
The gates' own taps would need to sit beside each row register's gates and
the spine would need one stage less before the groups could reach 325 ps.
The trial was not carried into the route, and the committed tree stays as
it was. Its figures come from the scratch build's clock-tree log, with
placement parasitics.

Third trial: gate taps beside their gates, leaf buffers below them, and a line without repeaters (seventh pass)
---------------------------------------------------------------------------------------------------------------
We built the dematcher's tree again on the committed placement
(``3_place.odb``), in a scratch build with the committed flow except for
the spine script, and stopped after the clock tree stage. The
specification puts the register groups at 325 +- 20 ps from the clock pin
at SS. The committed tree puts them at 384 to 403 ps, and the second trial
(gates on taps of their own) at 369 to 386 ps. All figures below are late
arrivals at SS with placement parasitics (clock wires on M5), as
``clock_balance.tcl`` and the abstract's insertion figure take them. Hold
slack is the worse of SS and FF.

What changed in the spine
~~~~~~~~~~~~~~~~~~~~~~~~~

The breakdown in ``clock_tree.rst`` shows that the gated groups set the
levelling target, and that their time goes mostly between the line and the
gate and below the gate. We first measured the hand-built part of each
candidate before the tree builder (spine, taps, gates and their buffers are
complete at that point), then ran the stage twice.

* Gate taps. The free flops of each eighth keep their tap, with the tree
  builder below it. The 117 gates of up to 64 flops leave those taps. The
  gates of one register, or the engines, share a BUFx16f at their centroid,
  fed from the level-2 buffer of their quarter, and a group that spreads
  more than 20 um along the strip is split there. That gives 16 taps of 1
  to 12 gates with output slews of 12 to 35 ps, where the second trial
  hung 40 gates on one 61 fF net.
* The drain on the root. The drain's gate (700 flops) keeps the tree
  builder below it, which took 121 ps in the committed tree. From a
  level-2 tap it would reach about 350 ps and set the target for all 156
  groups. Its tap hangs on the root's net instead, so it comes early and
  the levelling delays it (five BUFx4f).
* Below the gates. An ICGx1 drives about 1 ps per um of wire. With one
  buffer at each gate's flop centroid, the gate stage took 41 to 100 ps.
  With the buffer beside the gate it took 33 to 39 ps. In the first run
  that buffer drove all of the gate's flops. In the second run it drives
  BUFx12f leaf buffers at the centres of flop clusters of at most 20 flops
  within 30 um of width plus height (357 leaves).
* One stage less on the line. The root now drives both 100 um legs to
  level 1 without the repeaters. With the same taps, level 1's output came
  at 102.5 ps against 111.0 ps with the repeaters. A BUFx24 root gave
  103.7 ps, so the BUFx16f stays. Moving the line to upper layers was not
  tried, because the tree builder and the levelling estimate every clock
  wire on M5.

Command
~~~~~~~

::

  make -C /opt/orfs/flow --no-print-directory \
    DESIGN_CONFIG=flow/dm_dematcher/config.mk \
    WORK_HOME=build/dem_tree_trial3 NUM_CORES=3 SKIP_INCREMENTAL_REPAIR=1 \
    "DONT_USE_CELLS=*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*" \
    PRE_GLOBAL_ROUTE_TCL=flow/dm_dematcher/global_route.tcl \
    PRE_CTS_TCL=runs/dm_dematcher/trials/clock_tree_gate_taps.tcl \
    MACRO_CLOCK_WINDOW_PS=20 CTS_SNAPSHOTS=1 cts

The second run used ``do-cts`` in place of ``cts`` to rebuild over the
first. ``CTS_SNAPSHOTS=1`` keeps the database between the tree builder and our
post-tree steps, from which the means before levelling were taken with
``clock_group_means``. Each run took about 4 minutes on 3 threads. The
build is ``build/dem_tree_trial3``. The script of the second run is
``clock_tree_trial3.tcl`` there (its diff against the committed one is
``tree_trial3.diff``), and the first run's is
``analysis/clock_tree_trial3_run1.tcl``.

Results
~~~~~~~

From the second run's log::

  clock spine: 30 buffers, 6 free taps, 17 gate taps
  clock spine: 117 gates through a buffer and 357 leaf buffers, 1 gated clock nets left to the tree builder
  clock balance: 349 buffers in 6 rounds, 156 groups, means 324 to 343 ps
  macro clock: u_drain/u_buffer1/u_regfile/rclk at 360 ps, registers' mean 335 ps
  [INFO RSZ-0032] Inserted 2388 hold buffers.
  worst slack max -0.3
  worst slack min 6.9

================================ ============ ============ ============ ============
figure                           committed    second trial run 1        run 2
================================ ============ ============ ============ ============
group means before levelling     not logged   113 of 156   226 to 334   226 to 334
                                              330 to 380
group means on the balance line  384 to 403   369 to 386   324 to 343   324 to 343
group means at the stage's end   373 to 403   -            304 to 343   311 to 343
memory clock pins                390 to 413   -            328 to 355   335 to 360
registers' mean                  394          -            333          335
levelling buffers                410          490          437          349
memory delay buffers             49           -            29           31
hold buffers                     2,190        2,346        1,589        2,388
setup WNS (ps)                   -29.9        -            +3.1         -0.3
hold WNS (ps)                    +1.4         -            +5.9         +6.9
nets with clock slew over 62 ps  2            -            46           2
                                                           (up to 165)  (66, 88)
================================ ============ ============ ============ ============

The balance line and the memory pins are the flow's own log lines. The
means at the stage's end were estimated again on the final database, after
the memory delay buffers, hold repair and legalization.

Before levelling, by kind of group (second run):

========== ====== ================ =========
groups     count  means (ps)       average
========== ====== ================ =========
free       38     225.6 to 309.6   269.7
engines    48     273.7 to 314.2   300.4
row fields 68     283.7 to 334.3   306.4
drain      1      247.7            247.7
table      1      285.0            285.0
========== ====== ================ =========

More than half of the groups (86 of 156) lie between 300 and 320 ps. The
target is set by the second row register of copy B, whose upper field gates
sit west of their flops (``u_rows_b/u_second/g_field[15]``, 334.3 ps). The
free groups behind the tree builder are the earliest, and 112 of the 349
levelling buffers go behind their leaves.

Clock paths after the stage (second run, ps from the clock edge):

=================================== ============ ============== ==============
stage                               free group   gated group    gated group
                                    (tap 0)      (levelled)     (the target)
=================================== ============ ============== ==============
pin to level 2 (root, 2 levels)     146.6        146.6          148.6
tap                                 39.0         42.2           60.1
tree builder's levels               103.8        -              -
levelling buffers                   34.2 (1)     59.1 (3)       -
clock gate                          -            32.8           40.3
gate and leaf buffer                -            57.8           77.8
wire to the flop                    20.6         2.4            1.1
register clock pin                  344.2        340.9          327.9
=================================== ============ ============== ==============

The free group is ``u_drain/blk_data[2]`` behind ``clock_balance_0_70``, the
levelled gated group ``u_rows_a/u_first/g_field[3]`` and the target
``u_rows_b/u_second/g_field[15]``. The target's flops lie 23 to 46 um east
of its gate, and its leaf stage takes 46.9 ps against 27.9 ps for a leaf
among its gate's flops.

Function was checked on the database structurally. All 5,173 flops have a
clock arrival, all 118 gates still take their clock from ``clk`` through
buffers, and every gate has exactly the flops behind it that it had in
``3_place.odb`` (4,772 in all).

What failed or was not checked
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The groups meet the budget at the flow's balance line in both runs, with
324 to 343 ps against 305 to 345 ps. The first run's tree is not usable.
Its single buffer below each gate left 44 of the 117 gate nets with clock
slews of 63 to 165 ps at SS, where sign-off allows 60 ps at typical. The
second run fixes the slews but needs 2,388 hold buffers, 9% more than the
committed tree and 50% more than the first run. Most likely the leaf
level, which the flops of one gate no longer share, puts more of each hold
path under the 5% derates, but we did not break the hold endpoints down. A
mixed rule, with one level where the flops lie within reach of the gate's
buffer and two where they do not, was not run, because the trial was held
to two runs of the stage.

After the levelling the flow puts delay buffers in front of the memories.
Each memory clock pin (25 fF) leaves the net it joined, and the groups
levelled on those six nets come up to 20 ps earlier. In the first run one
free group ended at 304.2 ps, just outside the budget. In the second the
earliest group ends at 311.4 ps. The committed tree shows the same effect
(373 ps against 384 ps on the balance line). The memory levelling counts
18 ps per BUFx4f, but in front of a 25 fF pin a BUFx4f takes more. That
left four memory clock pins at 346 to 360 ps in the second run, above the
window, as in the committed tree (413 ps against 403 ps). Both causes sit
in the post-tree steps, which this trial did not change.

The setup WNS of -0.3 ps is at ``u_table/tbl_rdata[14]``, after hold
repair. Setup repair had reached +0.2 ps. Two levelling buffers behind
free leaves of tap 0 drive 12 and 18 flops at 66 and 88 ps of slew, as in
the committed tree.

Not checked: global and detailed route, extraction and any sign-off
check, the FF window, the shift mode, congestion from the 474 added gate
and leaf buffers, and equivalence beyond the structural check above. The
top's tap for the dematcher assumes the committed 384 to 403 ps and would
have to be retuned for this tree. No committed file was changed.

The third trial is the first tree to reach the budget, and it is the one
to build the next route on. It was not carried into this pass's route,
which had started from the committed tree before the trial ran; adopting
it means a new tree, global route and detailed route of the dematcher, and
a top balanced again to the dematcher's new insertion.

Global route of the third trial (eighth pass)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The trial's tree (``build/dem_tree_trial3``, second run) was taken through
the committed global-route stage, with its repair on the first route's
wires and its clock slew repair, on 2 threads (``make -C $FLOW_HOME ...
PRE_CTS_TCL=runs/dm_dematcher/trials/clock_tree_gate_taps.tcl do-5_1_grt``,
24 min):

=================================== ============ ============ ==========
step                                setup ps     hold ps      overflow
=================================== ============ ============ ==========
first route, before repair          -261.5       -41.3        38
after the data repair               +3.7         +10.0        -
the route that is kept              -72.9        -            39
sixth pass (committed tree), kept   -74.2        -            24
=================================== ============ ============ ==========

On routed-wire estimates the trial's line is the weak part. The root,
which drives both 100 um legs with no repeater, read 216.0 ps of slew at SS
(the tree stage had estimated every clock wire on M5), and the level-2
spine buffers 84 to 112 ps. The clock slew repair upsized the root and the
spine buffers to BUFx24, split the root and three spine nets, and still
left 103.0 ps at the worst clock sink after three passes (limit 62 ps at
SS), where the committed tree left 84.4 ps. It put 36 clock edits into the
tree after it had been levelled, so the 324 to 343 ps of the tree stage no
longer holds either; the arrivals after the repair were not measured. The
route kept has 39 overflows against 24. The trial is therefore not taken
into the flow as it is: its line needs its repeaters back, or its wires on
the upper layers with the estimate set to them, before it is routed.
