Top: the rebuild from synthesis and the rst_n chain's layers
==============================================================

In the ninth pass a rebuild of the top from synthesis on the new lane views
stopped in its global-route repair. It read setup -70.2 ps on 26 endpoints,
all ``tx_amp_data`` outputs, and ``repair_timing`` then removed and
re-inserted the same buffers for 47 minutes at -6.7 to -16.2 ps until the
run was stopped. The kept placement of the seventh pass had read -2.8 ps on
two endpoints at the same point.

Cause
-----

The failing path starts at ``rst_n`` on the south edge and runs through
four placement repeaters along the mid channel to ``u_east_reset_sync``,
then through the output gating to the east edge, 387 um in all, under the
``rst_n`` bound of one clock less the 406 ps output delay. The wire is no
longer at global route than at placement (the four repeater nets have
guides of 75, 132, 106 and 112 um for repeaters 71, 127, 97 and 92 um
apart), but 92 to 98% of each went on M2, at 46 ohm/um, where placement
estimates 32 ohm/um (M4 is 20, M6 12). The seventh pass's placement had
put two of the four on M4. From a probe session on the rebuild's clock-tree
database, global route with the flow's settings:

::

     1   24.8   35.3   78.3  226.4 v u_east_reset_sync/place2128/Y (BUFx6f_ASAP7_75t_R)
     1   19.7   38.5  117.8  344.2 v u_east_reset_sync/place2127/Y (BUFx6f_ASAP7_75t_L)
     4   21.5   30.3   90.9  435.2 v u_east_reset_sync/place2126/Y (BUFx6f_ASAP7_75t_L)
     7    8.3   47.6  117.9  553.0 v u_east_reset_sync/_8_/Y (OA21x2_ASAP7_75t_L)
                38.8    1.4  675.3 v tx_amp_data[18] (out)
                             -66.3   slack (VIOLATED)

Fix
---

The top's global router now assigns layers by resistance for its critical
nets (``ENABLE_RESISTANCE_AWARE`` in ``flow/dm_top/config.mk``), which the
flow passes to every ``global_route`` call, the incremental ones included.
The synchronizer is already held in an east region and the gates sit at
x = 411 to 420 um, so the length itself cannot shrink, and a setting that
stops the buffer removal would only have ended the loop near -6.7 ps.

============================= ============ ============= ===========
rst_n to tx_amp_data[18]      _8_/Y        arrival       slack
============================= ============ ============= ===========
placement estimate            474.2 ps     593.2 ps      +15.8 ps
global route, chain on M2     553.0 ps     675.3 ps      -66.3 ps
global route, by resistance   384.5 ps     505.5 ps      +103.5 ps
============================= ============ ============= ===========

On the seventh pass's placement the same setting took the path from -10.2
to +23.5 ps. Total wirelength (125,787 um) and overflow (0) are about
unchanged, and about 1,300 units of demand moved from M2 to M6.

A rebuild from synthesis with the setting, on copies of the ninth pass's
lane views and the sixth pass's dematcher views, 3 threads, in a scratch
build folder: the global-route repair found no setup violation and added
two hold buffers (setup +50.2 ps, hold +10.2 ps, no overflow); the detailed
route ended at 0 markers in five passes (2,921, 378, 202, 10, 0); the
flow's finish report read setup +44.21 ps at the slow corner and hold
+3.07 ps at the fast corner (``rx_amp_sof`` into ``u_amp_ports/rx_sof``),
with no slew, capacitance or fanout miss. Stage times: synthesis 26 s,
floorplan 54 s, placement 221 s, clock tree 44 s, global route 102 s,
detailed route 22.5 min, finish 90 s, 32 minutes in all. Sign-off was not
run on that scratch database; the top's sign-off figures come from its
rebuild on the final partition views (README).

The top's routed wires after the rebuild from synthesis through the
flow (``make top-final THREADS=3``; the picture is the flow's own finish
image, ``final_routing``, copied from its report folder):

.. image:: tenth_routed.png

Open points
-----------

The failing path runs through the test-mode bypass of the synchronizer
(``rst_sync_n = test_mode ? rst_n : hold_n``), which the flow times because
it leaves ``test_mode`` free, while the sign-off's functional mode holds
``test_mode`` at 0 and its shift mode holds ``rst_n`` at 1. The functional
assertion path, through the synchronizer flop's clear-to-output arc, is
timed by neither, since the timer leaves preset and clear arcs off. A probe
session with those arcs on read -61.3 ps at placement and +56.3 ps on the
rebuild's routed database. This is listed as a weakness in the README.
