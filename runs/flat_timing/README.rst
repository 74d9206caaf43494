Flat timing and flat clock skew on the final netlists
=====================================================

``make flat-timing`` and ``make clock-skew TIMING_SESSIONS=3`` linked the
final netlists and SPEF of the three levels in the seventh pass: the top
placed and clocked again with its far leaf sinks moved (``make top-final
THREADS=4``, ``runs/dm_top/seventh_pass.txt``), on the lane and the
dematcher of the sixth pass (the lane after both repair rounds, signed
off; the dematcher the router's own database). ``flat_timing_summary.txt``
and ``clock_skew_summary.txt`` are the scripts' own output. The sixth
pass's run is in ``sixth_run``, the third's in ``third_run``, the second's
in ``second_run`` and the first, on tree-stage partitions, in
``first_run``.

========== ============ ============ ============ ============
mode       setup WNS    setup TNS    hold WNS     hold failing
========== ============ ============ ============ ============
func, SS   -97.2 ps     -1,175.3 ps  +2.5 ps      0
func, FF   +259.9 ps    0            -9.3 ps      10
shift, SS  +824.6 ps    0            +2.5 ps      0
shift, FF  +919.3 ps    0            -9.3 ps      10
========== ============ ============ ============ ============

Both misses are the dematcher's own, as in the sixth pass: its sign-off
run reads setup -97.2 ps and hold -9.3 ps at FF on the same paths
(``runs/dm_dematcher/signoff.txt``).

Flat clock (functional mode, arrivals midway between early and late):

============================== ========= ========= ========= ===========
figure                         SS        FF        limit     sixth pass
============================== ========= ========= ========= ===========
insertion, all clk sinks       555.1 ps  355.2 ps  595 ps    558.4 ps
skew, all clk sinks            117.3 ps  71.7 ps   100 ps    118.7 ps
skew, top's own clk registers  23.8 ps   24.4 ps   40 ps     48.1 ps
============================== ========= ========= ========= ===========

The top's own registers now lie at 442.6 to 466.5 ps at SS, since the
four ``u_registers`` flops that hung 106 to 108 um from their leaf buffer
sit on a leaf of their own group. The lanes' sinks lie at 437.8 to
534.9 ps and the dematcher's at 459.7 to 555.1 ps. Each partition spreads
its own sinks by about 95 ps, so the flat skew over all sinks cannot come
within 100 ps until the partitions' own spread is smaller. The dematcher's
third tree trial (``runs/dm_dematcher/clock_tree.rst``) puts its register
groups within 324 to 343 ps of its pin, which is where that is to come
from.
