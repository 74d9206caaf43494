Flat timing and flat clock skew on the final netlists
=====================================================

``make flat-timing`` and ``make clock-skew`` linked the final netlists and
SPEF of the three levels as rebuilt in the sixth pass: the top (placed,
clocked and routed on both partitions' final views, ``make top-final
THREADS=7``), the lane (after both repair rounds, signed off) and the
dematcher (the router's own database, without the repair on its wires).
``flat_timing_summary.txt`` and ``clock_skew_summary.txt`` are the scripts'
own output. The other runs are in the sibling folders of this one.

========== ============ ============ ============ ============
mode       setup WNS    setup TNS    hold WNS     hold failing
========== ============ ============ ============ ============
func, SS   -97.2 ps     -1,175.0 ps  +2.5 ps      0
func, FF   +259.9 ps    0            -9.3 ps      10
shift, SS  +821.8 ps    0            +2.5 ps      0
shift, FF  +918.1 ps    0            -9.3 ps      10
========== ============ ============ ============ ============

Both misses are the dematcher's own: its sign-off run reads setup
-97.2 ps and hold -9.3 ps at FF on the same paths
(``runs/dm_dematcher/signoff.txt``). The third pass gave setup -109.8 ps
and hold down to -77.3 ps.

Flat clock (functional mode, arrivals midway between early and late):

============================== ========= ========= ========= ===========
figure                         SS        FF        limit     third pass
============================== ========= ========= ========= ===========
insertion, all clk sinks       558.4 ps  357.3 ps  595 ps    719.6 ps
skew, all clk sinks            118.7 ps  71.7 ps   100 ps    282.6 ps
skew, top's own clk registers  48.1 ps   49.3 ps   40 ps     39.5 ps
============================== ========= ========= ========= ===========

At SS the lanes' sinks lie at 439.6 to 536.6 ps, the dematcher's at 462.9
to 558.4 ps and the top's registers at 445.0 to 493.1 ps. Each partition
spreads its own sinks by about 95 ps, so the flat skew over all sinks
cannot come within 100 ps until the partitions' own spread is smaller.
The top's registers spread by 48 ps, over their 40 ps limit.
