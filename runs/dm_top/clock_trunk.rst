dm_top: clock trunk against its budget
======================================

The specification's clock budget gives the trunk 240 ps at SS from the clk
pin to each lane's clock pin and 215 ps to the dematcher's. The routed
fourth-pass trial read 324 to 329 ps to the lanes and 272 ps to the
dematcher (``closure.rst``). Both runs below were built on the same
partition views (the lane of the fourth pass and the dematcher of the
third), with ``make top-cts THREADS=3`` and then ``make top-route`` stopped
once its global route was written. Figures are at SS with the late derate,
after the tree on the flow's M5 estimate for clock nets and at global route
on its parasitics. Detailed route and extraction were not run.

Cause
-----

Rebuilt on these views, the old trunk reached lane YQ in 313.3 ps through
nine cells. Short segments each cost a cell delay for little wire (the
two buffers up the west strip are 35 um apart), and the centre buffer drove
both 105 um branch wires, the dematcher's buffer and all three register
feeds, about 360 um of wire, for 62 ps:

============================== ============= ============
stage                          cell, ps      wire, ps
============================== ============= ============
root, BUFx16f                  24.6          4.4
west strip, two BUFx12f        21.9, 23.6    4.3, 10.0
mid channel, two BUFx12f       27.2, 27.3    10.1, 10.1
centre, BUFx16f, fanout 6      36.5          25.5
branch                         38.4          9.9
tap                            32.4          1.4
============================== ============= ============

The route guides put the channel's trunk on M4 and the strip's on M5, with
no rule of its own, which is where routing added its 12 to 15 ps.

Fix
---

* The line from the pin to the centre has two segments of about 138 um
  instead of five, all BUFx12f, which the SS tables show as fast as BUFx16f
  and BUFx24 into 20 to 30 fF.
* Two centre buffers each drive one half of the H. The branch buffers and
  taps stay, because a branch driving the two 17 fF lane pins 52 um away
  gave a pin slew over 100 ps.
* The register feeds sit behind one buffer on the east half, and the
  dematcher's tap hangs on the west centre net.
* ``MIN_CLK_ROUTING_LAYER = M6`` puts the nets that drive no register on M6
  and M7 (checked in the guides), and the trunk nets but the taps and
  register roots get double spacing.

Result
------

=============== ============ ============ ============
pin             old, tree    new, tree    new, global route
=============== ============ ============ ============
u_lane_xi/clk   314.7        280.8        252.1
u_lane_xq/clk   314.4        280.4        251.3
u_lane_yi/clk   313.5        279.8        252.1
u_lane_yq/clk   313.3        279.6        252.5
u_dematcher/clk 264.7        216.0        196.1
=============== ============ ============ ============

The top's register groups came to 540.8, 538.2 and 532.3 ps after the tree
(target 540) and 518.5 to 529.0 ps at global route, all 909 registers
between 507.2 and 546.0 ps.

Open
----

The lanes stay about 12 ps over their 240 ps at global route, and the
dematcher now lands 55 ps ahead of them where the budget has 25 ps. At
minimum width the trunk costs about 0.45 ps/um over the 445 um path to a
lane. Wider trunk wires on M6 and M7 are the remaining lever, and only a
detailed route and extraction can judge them, since the global route's
estimate lowers a wide wire's resistance without raising its capacitance.
The tree stage still estimates every clock net on M5, so it reads the trunk
about 28 ps slow.

Dematcher tap ahead of the centre
---------------------------------

The regrouped dematcher's tree takes 384 to 403 ps from its pin, 60 to
80 ps more than its share, while the lanes' trees take 307 ps at SS (the
lane's slow view). Its tap now hangs on the line ahead of the two centre
buffers, and after the tree ``post_cts.tcl`` puts BUFx4f delay buffers in
front of any partition pin whose arrival plus the partition's insertion lies
more than 10 ps before the 540 ps target. The trial ran ``make top-cts
THREADS=1`` into a folder of its own, on the fourth-pass lane views and the
third-pass dematcher views (insertion 457 ps, so the dematcher figure below
is not the regrouped one), on the flow's M5 estimate after the tree.

================ ================ ========================
pin              tap on centre    tap ahead of the centre
================ ================ ========================
u_lane_xi/clk    280.8            287.2
u_dematcher/clk  216.0            192.0
================ ================ ========================

A first try hung the dematcher's pin on the line with no tap. Its 18 fF at
the end of the 138 um line gave the pin a 374 ps transition and put the
lanes' pins at 381 ps, so the tap stays.

With the views' insertion the lanes land at about 595 ps and no partition
is early, so no delay buffer went in. Run again with the insertion figures
set to 200 ps (lane) and 300 ps (dematcher) on the command line, to see the
step act, it put the lanes' pins at 337.5 to 339.0 ps and the dematcher's
at 244.1 ps, all four lanes and the dematcher within 2.5 ps below the
target and 4.1 ps above it.

The lanes stay 55 ps after the target on these figures. The remaining
levers are the trunk's wire (wider M6 and M7) and the lanes' own trees,
and neither was changed here.
