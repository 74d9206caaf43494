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

First route
-----------

The top on the partitions' tree views routed with no marker left after five
router passes (2,881, 354, 197, 5 and 0). Its final stage then stopped in
the GDS merge, because the partitions have no GDS in the top's flow:

::

  [ERROR] LEF Cell 'dm_dematcher' has no matching GDS/OAS cell. Cell will be empty.
  [ERROR] LEF Cell 'dm_lane' has no matching GDS/OAS cell. Cell will be empty.

The top's flow now passes both partitions' ``6_final.gds`` to the merge.
A sign-off run on that database stopped early, with ``grid`` failing on 128
supply pins of the trunk and balance buffers, which ``global_connect``
passes over once they are dont_touch:

::

  fail pins: 128 supply pins are on no net of their kind (global_connect ties cells that were added late): clk_tap_u_dematcher/VDD, ...

The trunk script and the balance step now connect the supplies before they
mark the buffers dont_touch. The top was rerun from the clock tree with that
fix and was still in detailed route when the session ended. Flat timing was
run on the first routed top (``runs/flat_timing``).

Rebuilt on tree-stage views of both partitions
----------------------------------------------

The build folder was lost with the machine, so every level was built again
from the committed files. To let the top run beside the partitions' routes,
it was placed, clocked and routed on views taken from both partitions' tree
databases (``make dm_lane-abstract ABSTRACT_STAGE=4_cts``, the same for the
dematcher, copied to their own folders and passed as ``LANE_VIEWS`` and
``DEMATCHER_VIEWS``). Their mean register arrival behind the clock pin at SS
was 327 ps for the lane and 473 ps for the dematcher. The top's final stage
merges the partitions' final GDS, and sign-off times the top with their
final views.

The balance step brought the three register groups to 726 to 729 ps, behind
the dematcher's registers at about 735 ps and the lanes' at about 640 ps.

The worst path after the tree was again the payload valid into the
unpacker. The unpacker (3,306 cells, 450 um2) had been spread along the mid
channel towards the lanes, at x = 150 to 300 um, and its lane-3 registers
hang on the east register root, so the valid crossed about 300 um of the die
(-85.8 ps at ``u_unpacker/pair_end[3][6]``, SS, placement parasitics). Two
trials held the unpacker with a region that is taken off before
legalization:

============================================ ============= ======== ===================
unpacker region                              setup, tree   hold     global route
============================================ ============= ======== ===================
none (committed)                             -52.9 ps      +10.1 ps 0 overflow after 3
                                                                    extra passes
west strip north of the mid channel, and     -18.2 ps      +10.0 ps about 42,000 at pass
the mid channel up to the second lane                               10; stopped
west strip north of the mid channel only     -16.0 ps      +10.0 ps 0 overflow; repair at
                                                                    global route stuck at
                                                                    -22.6 ps for 30 min;
                                                                    stopped
============================================ ============= ======== ===================

The mid channel is 10.8 um tall and carries every signal between the top
and the lanes, so filling its west end with the unpacker blocked it. The
strip alone leaves the channel free and halves the miss, but the repair
during global route then looped on the unpacker's outputs to the far lane
and the east amplitude outputs, and there was no time left in the session
to finish that run. The committed flow keeps the unpacker free.

The first region trial also showed a fault in the restitch after the tree:
it moves each chain's end buffer to the new last flop, but the buffers
that placement had put between that buffer and its port stayed where the
old chain had ended. Chain 2's output ran from the southwest corner to
x = 395 um and back (-243.8 ps at ``scan_out[2]``). The top's step after the
tree now takes those buffers out before the restitch (three in the
committed run), and the repair buffers the new, short net again.

Route: global route with 0 overflow after 3 extra passes; repair during
global route from -48.4 ps (global-route parasitics) to -44.2 ps (TNS -3,528.5 ps, 144 endpoints); 0
markers after five router passes (3,082, 338, 175, 2, 0), 34 minutes on 3
threads.

Final stage: the merge first stopped on the register files, which have no
layout (``LEF Cell 'fakeregfile_64x64' has no matching GDS/OAS cell``), and
the top's flow now allows every fake macro empty, as the partitions' do.
The flow's final report gives setup -57.0 ps (TNS -4,765.5 ps, the payload
valid into ``u_unpacker/pair_end[3][7]``), hold +4.3 ps and 16 slew
violations. The scan shift of the top's final netlist with both
partitions' final netlists passes on all four chains (2,700, 2,700, 5,104
and 145 flops).

.. image:: routed.png
