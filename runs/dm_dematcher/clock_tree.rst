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
