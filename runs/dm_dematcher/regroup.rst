dm_dematcher: the regrouped row registers
=========================================

The fourth pass gives each lane's six ranking engines a row register and a
group region of their own (``route_cause.rst``). This record keeps the
floorplans that were tried for it, each judged at global route before any
detailed route, as the cause record asks.

Memories back to back
---------------------

The first floorplan stood each copy's two memories back to back with their
pins facing out, a group region (52 um) against each pin edge, and the drain
and word buffers in the middle between groups XQ and YI (``make
dm_dematcher-cts PARTITION_THREADS=6``, then ``make dm_dematcher-grt``).

Placement met timing (setup +0.7 ps after repair) at 47% utilization, and the
groups came out at the lane's densities (region scripts in ``analysis/`` on
``3_place.odb``):

================ ======== ====== ======= ========= ==============
box              area     cells  cell    pins per  wire demand
                 (um2)           density um2       (um per um2)
================ ======== ====== ======= ========= ==============
group XI         3,287    7,094  0.31    8.6       36.8
group XQ         3,285    7,182  0.31    8.6       37.6
middle           3,905    10,813 0.34    10.6      35.8
group YI         3,292    7,208  0.32    8.6       42.5
group YQ         3,289    7,034  0.31    8.5       29.5
lane engine area 7,910    16,042 0.26    8.1       27.1
================ ======== ====== ======= ========= ==============

The global route did not come near a solution. Its report after the fifth
extra pass (``congestion-5.rpt``) held 15,896 overflowing gcells with a total
overflow of 56,176, 10,000 of them horizontal, and all but 43 lay over the
memories (x = 40 to 120 um and 260 to 360 um):

::

  violation type: Horizontal congestion
  	srcs: net:net6986 net:u_rows_b/read_data\[427\]
  	comment: capacity:1 usage:2 overflow:1
  	bbox = (310.6500, 27.3600) - (311.2200, 27.9300) on Layer -

Over a memory the router has M6 alone for east-west wiring, and less of it
than we counted: the memories' own grid puts an M5 strap every 1.08 um with
vias up to the M6 straps, and the gcells over the memories offered one or two
horizontal tracks. The far memory's read data (510 nets a copy) and the
group results on their way to the drain could not cross. The run was stopped
at the sixth extra pass.

Memories facing a two-group channel
-----------------------------------

The floorplan now keeps the memories facing each other, as in the third
pass, but the channel between them is two group regions wide (2 x 51 um), one
group against each pin edge. A group's register takes the far memory's read
data across the other group, where every layer from M2 to M6 is free of
macros. A 10 um column west of copy A holds the west pins' buffers, and the
middle (about 58 um) holds the drain, the word buffers, the table port and
the input stage. The traffic that still crosses a memory is the two west
lanes' results and the west pins' nets over copy A's east memory (about 560
nets) and the two east lanes' results over copy B's west memory (about 420),
through the strips above the memories and on M6.

Two runs of this floorplan were judged at global route (``make
dm_dematcher-grt PARTITION_THREADS=6`` and ``=7``), with the overflow of the
congestion reports after 5, 10 and 15 extra passes:

================================================ ======== ======== ========
floorplan                                        pass 5   pass 10  pass 15
================================================ ======== ======== ========
memories back to back                            56,176   stopped
facing, word buffers stacked at the middle's     2,410    2,556    stopped
west side
facing, word buffers on the south edge at both   70       51       40
sides of the middle (committed)
================================================ ======== ======== ========

With the word buffers stacked, 609 of the 725 overflowing gcells after ten
passes lay beside the upper buffer (x = 180 to 200 um, y = 40 to 63 um), on
its write data and the packed items (``u_drain/write_data1``,
``u_drain/item_next``), where copy A's results also enter the middle. With
both buffers on the south edge the upper half of the middle is free, and
the committed run ended with 40 overflows in 25 gcells, all at x = 220 to
240 um and y = 40 to 50 um, on results and copy B's address:

::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
  M2              346855        187738           54.13%             1 /  0 /  3
  M3              517229        248653           48.07%             0 /  1 /  2
  M4              594227        353045           59.41%             1 /  0 / 10
  M5              597866        153967           25.75%             0 /  2 / 13
  M6              586059        251639           42.94%             3 /  0 / 12
  Total          2642236       1195042           45.23%             5 /  3 / 40

The third pass ended its global route with 329 to 408. The 40 left are
local, and the detailed route was started from them rather than spend
another placement on them; this breaks the rule of starting only at zero
overflow, and the route below says what came of it.

The committed floorplan after its tree (``4_cts.odb``; copy A's memories at
x = 11.2 and 146.4 um, copy B's at 237.2 and 372.4 um, the word buffers on
the south edge of the middle):

.. image:: regrouped_tree.png

Clock tree
----------

The spine (``flow/dm_dematcher/clock_tree.tcl``) was built on the back-to-back
placement. In its first trial the tree builder, given the taps as roots, did
not follow the clock through the gates, so each gate drove its flops
unbuffered; the levelling then chased a group at 3,379 ps with 1,860
buffers. With every gated net given as a root of its own, the groups came to
417 to 434 ps (SS, late) with 769 levelling buffers, and the memories to
within 16 ps of the registers' mean with 58 delay buffers (``4_1_cts.log``).
The flops' arrivals at SS ran from 441 to 502 ps. The spine itself takes
about 160 ps at SS to its taps, 80 ps of it on the 100 um from the root to
the first level, which has no repeater.

On the committed floorplan, with the first level's legs repeated every
60 um (17 spine buffers), the groups came to 384 to 403 ps with 410
levelling buffers, and the memories to within 20 ps of the registers' mean
with 49 delay buffers. Hold repair then inserted 2,190 buffers, more than
the third pass's 1,245: with the memories no longer early, their inputs
(address and 256 bits of write data each) need the 50 ps hold time that the
early clock used to give them. Setup after the tree was -29.9 ps on one
endpoint (TNS -30.1 ps), left to the repair on the routed database.

Detailed route
--------------

The detailed route of the committed floorplan (``make dm_dematcher-final
PARTITION_THREADS=8``, no cap on router passes) ran for 3 h 27 min and ended
with no marker. It started from the 40 global-route overflows above, which
it cleared in its first passes. The markers fell at every pass but one, and
were under 1,000 by the fourth:

======= ======== ======= ======== ======= ========
pass    markers  pass    markers  pass    markers
======= ======== ======= ======== ======= ========
0       22,677   6       156      12      3
1       5,775    7       122      13      1
2       5,403    8       76       14      1
3       699      9       30       15      1
4       304      10      7        16      0
5       178      11      3
======= ======== ======= ======== ======= ========

The third pass's dematcher, with one row register a copy feeding twelve
engines through the channel between its memories, had 28,259 markers after
pass 0 and 11,040 after pass 1 (``route.rst``). The clock nets kept their
non-default rule on all 260 non-leaf nets (``flow/dm_dematcher/global_route.tcl``).
