Flat timing and flat clock skew on the final netlists
=====================================================

``make flat-timing`` and ``make clock-skew`` linked the final netlists and
SPEF of the three levels as rebuilt in the third pass: the top (placed,
clocked and routed on both partitions' tree-stage views), the lane (after
its repair on the routed database, signed off) and the dematcher (its
two-pass detailed route, with 11,040 router markers left, so its parasitics
are those of a dirty route). ``flat_timing_summary.txt`` and
``clock_skew_summary.txt`` are the scripts' own output. The run on the
second pass's netlists is in ``../second_run``, and the first, on tree-stage
partitions, in ``../first_run``.

========== ============ ============ ============ ============
mode       setup WNS    setup TNS    hold WNS     hold failing
========== ============ ============ ============ ============
func, SS   -109.8 ps    -5,787 ps    -57.0 ps     765
func, FF   +158.7 ps    0            -49.1 ps     42
shift, SS  +775.4 ps    0            -77.3 ps     771
shift, FF  +896.9 ps    0            -59.1 ps     49
========== ============ ============ ============ ============

The second pass gave setup -73.6 ps at func SS and hold down to -74.7 ps.
The dematcher's own sign-off run misses hold on 771 endpoints at SS (the
memories' read data into the row registers, -67.9 ps) and setup by
-115.8 ps (``amp_sof`` into copy B's memory address), which is most of what
the flat run sees.

Flat clock (functional mode, arrivals midway between early and late):

============================== ========= ========= =========
figure                         SS        FF        limit
============================== ========= ========= =========
insertion, all clk sinks       719.6 ps  477.8 ps  595 ps
skew, all clk sinks            282.6 ps  186.7 ps  100 ps
skew, top's own clk registers  39.5 ps   40.0 ps   40 ps
============================== ========= ========= =========

The top's registers sit at 680 to 720 ps at SS, the lanes' at 437 to
612 ps and the dematcher's at 443 to 713 ps. Both partitions' sinks spread
by over 160 ps inside the partition, and the lanes' mean lies about 120 ps
before the top registers' mean (584 against 703 ps), so the
flat skew cannot close by the top's balance alone.
