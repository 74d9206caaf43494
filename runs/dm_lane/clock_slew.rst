dm_lane: clock slew after the memory clock change
=================================================

After its memories were clocked inside the registers' window, the lane's
sign-off failed on clock slew alone (``signoff.txt`` of that run):

::

  fail slew/func/TT: 63.73 ps (at most 60), u_rows/g_field[16].field[0]$_DFF_P_/CLK; 2 of 1350 pins over

Cause
-----

The repair on the routed database (``flow/scripts/partition_eco.tcl``) runs
``repair_design``, which leaves clock nets alone. A read of the routed
lane's clock nets at the slow corner, with its extracted parasitics, found
the two pins on the leaf ``clknet_2_0__leaf_u_rows/g_field[16].field_clk``
at 68.0 ps, driven by a BUFx24, the strongest buffer. The wire sets that
slew, so the slow-corner figure is only 1.07 times the typical one. Four
more clock nets were over 62 ps at the slow corner: the first level of each
engine pair's gated tree (114 ps, BUFx24, whose sinks are clock buffers and
are not among the pins that sign-off judges), one leaf of the main tree
(96 ps, four sinks, BUFx24) and two memory delay buffers (63 ps, BUFx4f).

Fix
---

The ECO now repairs clock slew before any other repair
(``flow/scripts/clock_slew_repair.tcl``). A clock net whose sinks see more
than 62 ps at the slow corner gets the next drive strength of its driver's
family, clock gates included. Where the driver is already the strongest, a
copy of it on the same input nets, so at the same tree level, takes the half
of the sinks beyond the median across the net's longer extent and sits at
their centroid.

The first run of it split the five nets and upsized two buffers and the
three pair gates (ICGx1 to ICGx2), and its route had no marker, but
sign-off's LVS and routing checks found four of the five split nets open.
The repair had run before ``global_route -start_incremental``, so the
global router never saw the new nets and the detailed router had no guides
for them. The same run split the ``g_field[16]`` leaf three times, since
the session kept the wire of the whole net in its parasitics until the
route. The repair now runs inside the incremental window and splits a net
once. That run was stopped after the two checks had failed.

Result
------

The second run (``make dm_lane-final dm_lane-abstract PARTITION_THREADS=4``)
split the same five nets once each and upsized the same buffers and gates.
Its ECO route ended with no marker, and the flow read setup +14.9 ps and
hold -2.5 ps on the extracted wires. Sign-off (``make signoff-verdict-dm_lane
THREADS=4``, excerpt in ``signoff.txt``):

=============================== ============== ==============
check                           before         after
=============================== ============== ==============
clock slew at TT (at most 60)   63.73 ps       41.86 ps
clock skew, SS                  -              91.2 ps
setup, worst                    +9.0 ps        +14.9 ps
hold, worst (FF)                +5.2 ps        -2.5 ps, 2 endpoints
LVS, routing, DRC               pass           pass
IR drop                         0.57%          0.58%
=============================== ============== ==============

The two hold misses run from a row register field into a memory's write
data. The repair's hold pass uses the session's estimate for the new nets
and aims at a 10 ps margin, which the extracted wires did not bear out on
these two. A hold pass on the extracted wires after the ECO route,
with a second ECO route, is the fix we would make next. It was not run.

Second round
------------

The repair on the routed database now has a second round
(``flow/scripts/partition_eco_post.tcl``), which reads the first round's
extracted wires and repairs again where a slack is negative or a clock net
is over the slew limit, then routes the changed nets. On the lane the first
round gave the same result as before (setup +14.9 ps, hold -2.5 ps), and
the second round found hold short and four clock nets over 62 ps at SS:

================================== =========================================
step                               second round
================================== =========================================
clock nets                         three pair gates ICGx2 to ICGx3 (63.4 to
                                   67.6 ps), one leaf split (75.1 ps)
hold                               44 endpoints, 47 hold buffers
nets routed again                  128 touched, 78 wires taken up
ECO route                          281 markers at pass 0, 0 at pass 6
after, flow (extracted wires)      setup +14.8 ps, hold +4.7 ps
================================== =========================================

Sign-off (``make signoff-verdict-dm_lane THREADS=4``) then passed every
check: setup +14.8 ps, hold +4.7 ps at FF, clock slew 41.9 ps at TT, clock
skew 81.3 ps (91.2 ps before the round), IR drop 0.58% (``signoff.txt``).
The first sign-off run after the round failed only because the pending row
for the old hold miss no longer had a failure under it. Scan shift passes
on the new netlist (``make scan-shift-dm_lane``, 1,350 flops). The lane's
views were written again, with a mean register clock arrival of 305.8 ps
at SS, 234.1 ps at TT and 193.0 ps at FF.
