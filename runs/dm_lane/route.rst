dm_lane: first routed database
==============================

The lane with the committed clock tree (no hold repair) was routed with
two detailed-route passes (``make dm_lane-final PARTITION_THREADS=6
DETAILED_ROUTE_END_ITERATION=1``), so that every later stage and sign-off
could run once on it. The first pass took 21 minutes on 6 threads:

::

  [INFO DRT-0199]   Number of violations = 19974.
  [INFO DRT-0199]   Number of violations = 8318.

The global route had no overflow, yet the router's markers (white in
``routed.png``) crowd the engine area west of the memories, x 15 to 60 um
and y 30 to 120 um, not the memories' pin edges. The earlier route with
1,316 hold buffers stalled the same way (20,073, 7,811 and 7,458 markers
after three passes), so the hold buffers were not the cause. The engines
are placed at up to 69% density in 5 um bins with the target density at
0.62, and the next step is a lower target density or padding on the engine
cells, judged on the router's first pass.

================================= ==========================================
figure                            value
================================= ==========================================
cells                             16,107 (sign-off's count), 2,324 um2
utilization                       45.5% (cells and macros over the core)
SLVT share                        25.3% (``make vt-check``)
setup (flow's final report)       WNS -64.4 ps, TNS -259.5 ps
detailed-route markers            8,318 after two passes
scan shift, final netlist         1,350 flops, 256 bits, pass
================================= ==========================================

.. image:: routed.png
