Flat timing, first run
======================

``checks/timing`` linked the top's routed database of the first top route
(its ``6_final.v`` and ``6_final.spef``) with the lane's and the dematcher's
clock tree databases (``4_cts``, netlists written from them and parasitics
estimated from placement), because neither partition was routed yet. So
these figures are estimates. The two summaries beside this file are the
scripts' own output (``make flat-timing clock-skew`` with the partitions'
netlist and SPEF variables pointed at the tree-stage files).

========== ============ ============ ============ ============
mode       setup WNS    setup TNS    hold WNS     hold failing
========== ============ ============ ============ ============
func, SS   -28.8 ps     -1,502 ps    -133.8 ps    2,276
func, FF   +170.7 ps    0            -165.2 ps    3,841
shift, SS  +819.1 ps    0            -133.8 ps    2,282
shift, FF  +914.1 ps    0            -165.2 ps    3,848
========== ============ ============ ============ ============

The worst setup path is ``tx_pl_valid`` into the unpacker. The hold misses
are inside the partitions, whose hold repair is left to the routed
database, and the worst is at the lanes' ``u_rows/u_ram/u_high`` memory
clock, which hangs on a free leaf 121 um away (338 ps of slew and 150 ps of
wire on that pin).

Clock insertion at SS reaches 704.6 ps against the 595 ps limit, flat skew
is 161.4 ps against 100 ps, and the top's own registers spread over 53.7 ps
against 40 ps. All three fail. ring_clk spreads over 2.2 ps.
