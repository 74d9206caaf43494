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

What sets the flat skew (eighth pass reading)
---------------------------------------------

The arrivals of the seventh pass's run (``build/checks_timing/clock_skew/SS/arrivals.tsv``)
and the lane's own clock paths (the lane's final database with its SPEF, in
a session of its own, ``report_checks -format full_clock_expanded``) were
read again to find the sinks at either end. No level was changed or
measured again after it. The flat skew of 117.3 ps runs from the lanes'
earliest sinks to one memory clock pin of the dematcher:

* Each lane's earliest 30 sinks are the flops of ``u_rows/g_field[14]``
  (437.8 to 440.6 ps), 40 ps before the lane's next sinks and 64 ps before
  its mean of 504 ps. Their gate hangs on ``clkslew_split_21414``, a copy
  that the lane's clock slew repair made of a driver high in the tree, so
  the gate's clock arrives at 209.8 ps inside the lane where its
  neighbour ``g_field[13]``'s arrives at 288.2 ps through a leaf buffer and
  three levelling buffers.
* The dematcher's latest sink is ``u_drain/u_buffer1/u_regfile/rclk`` at
  555.1 ps, 18 ps after the next (its ``wclk``, 537.1 ps) and 54 ps after the
  dematcher's mean of 501.5 ps. The memory levelling in front of it counts
  18 ps a delay buffer, which the buffer exceeds in front of a 25 fF pin
  (``runs/dm_dematcher/clock_tree.rst``).
* The top's own registers lie at 442.6 to 466.5 ps, about 50 ps before the
  partitions' means, because the top balances them to its own target
  (540 ps on placement estimates), which its routed wires bring in early.

Without the lanes' ``g_field[14]`` flops and that one memory pin, the sinks
lie at 442.6 to 537.1 ps (94.5 ps). So the fix is three small ones, one per
level: level the lanes' ``g_field[14]`` gate again, take a delay buffer out
in front of the dematcher's late memory pin, and move the top's registers'
target to the partitions' mean. The lane's fix changes a signed-off
partition, so it comes with a new lane sign-off; none was made in this
pass.

Ninth pass: the lane levelled again on its routed wires
--------------------------------------------------------

The lane's second repair round now levels its clock groups and memory
clock pins on the extracted wires (``runs/dm_lane/clock_level.rst``), and
the lane signed off again with an internal clock skew of 38.1 ps. ``make
clock-skew TIMING_SESSIONS=3`` then linked that lane's final netlist and
SPEF with the seventh pass's top and the sixth pass's dematcher, which were
not changed (``ninth_lane_run/clock_skew_summary.txt``). This combination is
not a final build: the top was balanced to the lane's old views.

================================ ================ ================
figure (SS)                      seventh pass     ninth pass lane
================================ ================ ================
lanes' sinks                     437.8 to 534.9   480.9 to 521.2
dematcher's sinks                459.7 to 555.1   459.7 to 555.1
top's own registers              442.6 to 466.5   442.6 to 466.5
skew, all clk sinks              117.3 ps         112.4 ps
skew, all clk sinks (FF)         71.7 ps          71.7 ps
================================ ================ ================

The lanes no longer set either end. The window now runs from the top's
``u_unpacker`` registers (442.6 ps) to the dematcher's
``u_drain/u_buffer1/u_regfile/rclk`` (555.1 ps); the dematcher's next
latest sinks are its ``wclk`` (537.1 ps) and ``u_buffer0``'s ``rclk``
(532.5 ps). The dematcher's second repair round levels those memory pins
to 30 ps round its flops' mean; it has not run on a final database yet.

Tenth pass: the top rebuilt from synthesis
-------------------------------------------

The top was rebuilt from synthesis on the ninth pass's lane and the sixth
pass's dematcher (``runs/dm_top/resistance_aware.rst``), and ``make
flat-timing TIMING_SESSIONS=3`` and ``make clock-skew TIMING_SESSIONS=2``
ran on the final netlists and SPEF of all three (``tenth_run``). Flat timing
fails only inside the dematcher, as before: setup -97.2 ps at func SS on 40
endpoints, hold -9.3 ps at FF on 10 endpoints in both modes.

================================ ================ ================
figure (SS)                      ninth pass       tenth pass
================================ ================ ================
lanes' sinks                     480.9 to 521.2   485.0 to 526.6
dematcher's sinks                459.7 to 555.1   467.2 to 562.5
top's own registers              442.6 to 466.5   453.4 to 481.6
insertion, all clk sinks         555.1 ps         562.5 ps
skew, all clk sinks              112.4 ps         109.2 ps
skew, all clk sinks (FF)         71.7 ps          67.3 ps
skew, top's own registers        23.8 ps          28.2 ps
================================ ================ ================

The window now runs from the top's ``u_scheduler/frame_late`` and
``u_packer`` registers (453.4 ps) to the dematcher's
``u_drain/u_buffer1/u_regfile/rclk`` (562.5 ps; its ``wclk`` reads 544.6 ps
and ``u_buffer0``'s ``rclk`` 540.0 ps). The dematcher's second repair round
would level those memory pins, but it has given no database
(``runs/dm_dematcher/eco.rst``).

Eleventh pass: the dematcher after both repair rounds
-----------------------------------------------------

The dematcher's final database is now the one after its two repair rounds
on the routed database (``runs/dm_dematcher/eco.rst``), and the top was
rebuilt from synthesis on its new views (``make top-final THREADS=6``).
``make flat-timing TIMING_SESSIONS=3`` and ``make clock-skew
TIMING_SESSIONS=2`` ran on the final netlists and SPEF of the three levels
(the eleventh pass's top and dematcher, the ninth pass's lane;
``eleventh_run``). Flat timing still fails only inside the dematcher, now
on fewer paths: setup -126.4 ps at func SS on 8 endpoints (TNS -369.9 ps),
hold -1.2 ps at FF on 1 endpoint in both modes, the paths of its own
sign-off run.

================================ ================ ================
figure (SS)                      tenth pass       eleventh pass
================================ ================ ================
lanes' sinks                     485.0 to 526.6   481.6 to 520.7
dematcher's sinks                467.2 to 562.5   470.6 to 530.2
top's own registers              453.4 to 481.6   433.8 to 461.8
insertion, all clk sinks         562.5 ps         530.2 ps
skew, all clk sinks              109.2 ps         96.3 ps
skew, all clk sinks (FF)         67.3 ps          64.4 ps
skew, top's own registers        28.2 ps          27.9 ps
================================ ================ ================

``make clock-skew`` passes: the dematcher's levelling took the late
memory clock pins in, and its latest sinks are now its ``stage_data``
registers (526.2 to 530.2 ps). The window runs from the top's
``u_unpacker`` registers (433.8 ps) to them, 3.7 ps inside the limit.

Thirteenth pass: scan_en and test_mode timed in shift
-----------------------------------------------------

The lane and the dematcher were rebuilt from synthesis (the dematcher's
final database is its router's own again), and the top was rebuilt from
synthesis on their views (``make top-final THREADS=3``). ``make
flat-timing TIMING_SESSIONS=4`` and ``make clock-skew TIMING_SESSIONS=2``
ran on the final netlists and SPEF of all three (``thirteenth_run``), with
the shift SDC that leaves ``scan_en`` and ``test_mode`` free and gives them
the 40% shift budget against each clock's window.

Flat timing fails only inside the dematcher, on the paths of the tenth
pass: setup -97.2 ps at func SS on 40 endpoints, hold -9.3 ps at FF on 10
endpoints in both modes (the worst ``u_rows_a/fetch_read`` to an engine's
``hold_index[19]``). The two pins meet their budget:

============== ============ ============ ============ ============
pin            setup SS     hold SS      setup FF     hold FF
============== ============ ============ ============ ============
``scan_en``    +4,846.0 ps  +10.1 ps     +5,267.2 ps  +1.7 ps
``test_mode``  +1,259.4 ps  +103.8 ps    +1,582.7 ps  +37.7 ps
============== ============ ============ ============ ============

The worst ``scan_en`` hold path runs to ``u_registers/tbl_wdata[3]``'s
scan enable, whose clock arrives 44.6 ps after the register from which
the budget counts (late arrivals at FF, the sign-off run's path). A first run with the
shift SDC checking each pin's hold against both clocks' windows failed
it by -313.2 ps at SS (1,170 endpoints): a change 0 ps after ring_clk's
mean register arrival (108 ps) was taken to race clk registers clocked
about 390 ps later. The two shift clocks are unrelated, so the SDC now
checks hold only against the window of each register's own clock, and
still times setup against both.

The flat clock figures are those of the tenth pass to the tenth of a
picosecond (``clock_skew_summary.txt`` in both runs): insertion 562.5 ps
at SS, skew over all clk sinks 109.2 ps at SS, over the 100 ps limit, and
67.3 ps at FF, the top's own registers within 28.2 ps at SS and 22.2 ps at
FF. The window runs from the top's registers (453.4 ps) to the dematcher's
``u_drain/u_buffer1/u_regfile/rclk`` (562.5 ps), which only the
dematcher's second repair round, outside the build, levels.

``make flat-timing-bad`` passed: each broken input failed the check for its
own reason, and the new case, both pins held at 1 in shift, failed with
``shift.SS: scan_en_setup has no timed path``.
