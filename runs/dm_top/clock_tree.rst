dm_top: scan, trunk and register trees
======================================

Scan swapped 1,135 of the top's flops (the synchronizers' first stages and
the reset synchronizers stay out) and stitched chain 2 (990 clk flops, from
the dematcher's ``scan_out``) and chain 3 (145 ring_clk flops). The swap
rebuilds each flop under its name, which dropped it from the RX port
region's group and from the crossing exceptions, so the swap now re-adds
the group and reads the constraints again.

Trunk
-----

The trunk (``flow/dm_top/clock_trunk.tcl``) has 21 buffers up the west strip
and along the mid channel. On the partitions' tree views the lane clock
pins come at 312 ps at SS, against a budget of 300 ps:

::

  register balance: u_lane_xi clock pin at 312.5 ps, its registers at about 637.5 ps

The first register tree had one root at the middle of the mid channel and
spread the top's registers from 341 to 513 ps, which cost the
``tx_pl_valid`` capture path 93 ps. Most of the top's registers are not in
the west strip but along the mid channel (x = 150 to 300 um). Three roots
(west strip, west half, east half) at their registers' centroids, and
buffers in front of the early roots after the tree, brought the groups to
538 to 548 ps on the placed partition views (WNS -5.3 ps, TNS -61.8 ps,
223 hold buffers after repair).

On the tree views the partitions' own insertion (325 ps for the lane,
398 ps for the dematcher, from their levelled trees) sets the floor, and
fifteen buffers in front of each root took the top's registers to 658 to
664 ps. Setup after the tree's repair is -47.1 ps (TNS -3,122.6 ps), and the
flat insertion is over the 595 ps limit at every level: about 312 ps to a
partition pin plus the partition's own 325 to 400 ps. The trunk and the
partitions' trees both need to come down before the top can close.
