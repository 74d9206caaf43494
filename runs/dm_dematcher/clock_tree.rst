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
