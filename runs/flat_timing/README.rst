Flat timing on the final netlists
=================================

``make flat-timing`` linked the final netlists and SPEF of the top (routed on
the lane's final views and the dematcher's tree-stage views), of the lane
(after its repair on the routed database) and of the dematcher (its two-pass
detailed route, with about 11,000 router markers left, so its parasitics are
those of a dirty route). ``flat_timing_summary.txt`` is the script's own
output. The first run, on tree-stage partitions, is in ``first_run``.

========== ============ ============ ============ ============
mode       setup WNS    setup TNS    hold WNS     hold failing
========== ============ ============ ============ ============
func, SS   -73.6 ps     -9,096 ps    -59.2 ps     765
func, FF   +114.9 ps    0            -50.5 ps     42
shift, SS  +797.7 ps    0            -74.7 ps     771
shift, FF  +906.8 ps    0            -56.5 ps     49
========== ============ ============ ============ ============

The flat clock skew check (``make clock-skew``) was not run on these
netlists.
