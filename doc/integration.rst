Dunoon-DM integration notes
===========================

Dunoon-DM is one hard block, ``dm_top``, of 429.84 x 214.92 um in ASAP7. It
holds four instances of the hardened lane ``dm_lane`` (93.312 x 138.78 um)
along its north band and one hardened ``dm_dematcher`` (406.944 x 65.34 um)
along its south edge, with the top's own cells in the channels between them.
It runs on ``clk`` at 985 MHz and on the register ring's ``ring_clk`` at
125 MHz, which is asynchronous to it. Both revisions are delivered. The base
has its RX amplitude pins on the east edge. Revision B1 moves them to the
north edge and changes the two amplitude budgets. Its other pins, its
outline and its clock trees are the base's.

The lane is signed off, and the dematcher and the top are not. Every figure
below names the run that made it. The hand-off views and the top's and
B1's figures come from the thirteenth pass, in which every level was
rebuilt from synthesis and signed off (``runs/dm_top/thirteenth_pass.txt``,
``runs/dm_top_b1/thirteenth_pass.rst``). The dematcher's figures come from
its thirteenth-pass sign-off run on its router's database, which is open
on setup, hold, slew and clock slew
(``runs/dm_dematcher/thirteenth_pass.txt``). The flat timing and flat
clock figures come from the thirteenth pass's netlists
(``runs/flat_timing/thirteenth_run``). Timing is at SS for setup and at FF
for hold, with 5% derates and 30 ps (setup) and 8 ps (hold) of
uncertainty.

Hand-off views
--------------

``make handoff`` builds every level of the base with ``make layout``, which
takes both partitions to their final databases, writes their abstracts and
then builds the top, and it collects the views into ``build/handoff/base``. ``make handoff-b1`` builds the
same and then ``make b1``, and collects ``build/handoff/b1``. Both run in one
command, ``make handoff handoff-b1``, which lays out the base once. A folder is
written only when every view exists. A missing file stops the target with
its name, and the previous folder stays as it was. ``make handoff-collect``
and ``make handoff-b1-collect`` run the collection alone on databases that
already exist, which ``HANDOFF_TOP``, ``HANDOFF_LANE``, ``HANDOFF_DEMATCHER``
and ``HANDOFF_B1`` can point at.

========================================= =====================================
file                                      contents
========================================= =====================================
``gds/dm_top.gds``                        the top, merged with both partitions'
                                          GDS by the flow's final stage
``verilog/LEVEL.v``                       final netlist of each level
``lef/LEVEL.lef``                         partition abstracts
``lib/LEVEL_CORNER.lib``                  partition timing (slow, typ, fast)
``spef/LEVEL_CORNER.rcx_patterns.spef``   parasitics of each level, see below
``sdc/LEVEL.MODE.sdc``                    func and shift constraints as
                                          sign-off reads them
``sdc/LEVEL.func.flow.sdc``               func constraints as the flow's final
                                          stage wrote them
``scan/LEVEL_scan_chains.txt``            order of every chain
``MANIFEST``                              sha256 and size of every file
========================================= =====================================

B1 changes no partition cell, so its folder takes the partitions' views from
the base build. Its top constraints are ``dm_top_b1.func.sdc`` and
``dm_top_b1.shift.sdc``, which source the base's files from the same folder.
The top's chain list is the base's, because the B1 script changes no
register.

A few things about the views are not what one might expect:

* The kit ships one OpenRCX rules file (``rcx_patterns.rules``) with a
  single model, and the flow extracts with it for every corner. Each level
  therefore has one extraction, and the three corner files in ``spef/`` are
  hard links to it, with one digest in ``MANIFEST``. The name records the
  rules file so that nobody takes the fast file for a min-RC extraction.
  Sign-off reads the same file at every corner.
* The memories (``fakeram7_64x256``, ``fakeregfile_64x64``) have no layout
  in the kit and stay empty cells in the GDS.
* The mode constraints source ``/opt/signoff/sdc.tcl`` of the sign-off
  installation, whose ``at_mean_arrival`` makes every port budget count from
  the register nearest the mean clock arrival. Outside this machine, the
  ``.func.flow.sdc`` files carry the same budgets resolved to that register,
  but they leave the scan controls free where the func mode holds them at 0.
* The partition abstracts block M1 to M6 over the whole outline, so the top
  reaches a partition only at its pins and crosses it on M7.

Pins
----

``flow/dm_top/pins.tcl`` places the top's pins from the partitions' positions.
The coordinates below are where the script puts each group's first pin,
before the pin is moved to the nearest track. West and east pins are
0.3 x 0.024 um on M4, south pins 0.024 x 0.3 um on M5.

.. list-table::
   :header-rows: 1
   :widths: 10 8 52 16 14

   * - edge
     - layer
     - ports, in order
     - first pin, um
     - pitch, um
   * - west
     - M4
     - ``tx_pl_valid``, ``tx_pl_ready``, ``tx_pl_data[0:31]``
     - y = 77.14
     - 0.48
   * - west
     - M4
     - ``rx_pl_valid``, ``rx_pl_data[0:31]``
     - y = 48.34
     - 0.48
   * - east
     - M4
     - ``tx_amp_valid``, ``tx_amp_sof``, ``tx_amp_data[0:23]``
     - y = 77.14
     - 0.48
   * - east
     - M4
     - ``rx_amp_valid``, ``rx_amp_sof``, ``rx_amp_data[0:23]`` (base only)
     - y = 65.94
     - 0.384
   * - south
     - M5
     - ``clk``, ``rst_n``
     - x = 0.6
     - 0.576
   * - south
     - M5
     - ``ring_clk``, ``ring_rst_n``, ``ring_in_valid``, ``ring_in_data[0:15]``,
       ``ring_out_valid``, ``ring_out_data[0:15]``, ``scan_en``,
       ``test_mode``, ``scan_in[0:3]``, ``scan_out[0:3]``
     - x = 2.1
     - 0.192

The TX pins start 1 um above the lanes' lower edge, the RX payload pins 17 um
below the dematcher's upper edge, and the base's RX amplitude pins are
centred on the mid channel. The south edge ports end at about x = 10.7 um,
below the west strip. The supplies enter on M7 over the whole die (80 pin
shapes each for VDD and VSS in the top's trial sign-off run).

In B1, ``eco/b1.tcl`` moves the RX amplitude pins to the top of the east
channel at the north edge (y = 214.92 um), on M5, 0.024 x 0.3 um and three
tracks apart, in the widest gap between the channel's M5 supply straps.
Every pin gets a ``BUFx6f`` 2 um below it. On the thirteenth pass's routed
top (``runs/dm_top_b1/thirteenth_pass.rst``) they landed here, as they did
on the third, seventh and tenth passes' tops:

================== ===== ==============================================
port               layer x, um
================== ===== ==============================================
``rx_amp_valid``   M5    422.460
``rx_amp_sof``     M5    422.604
``rx_amp_data[i]`` M5    422.748 + 0.144 i (426.060 for bit 23)
================== ===== ==============================================

The script picks the gap from the straps of the database it runs on, so on
another base the pins can move within the east channel.

Interface budgets
-----------------

A budget is the share of the clock period that the outside takes, set as
the maximum input or output delay from the mean clock arrival at the top's
registers. The minimum delays are 0. Every input, the clocks included, is
driven by ``BUFx4_ASAP7_75t_R`` and every output is loaded with 5 fF. In the
shift mode every port with a delay gets 40% of the 10 ns shift period.

.. list-table::
   :header-rows: 1
   :widths: 36 18 24 22

   * - ports
     - edge
     - base (func)
     - B1 (func)
   * - ``tx_pl_data``, ``tx_pl_valid`` in, ``tx_pl_ready``, ``rx_pl_data``,
       ``rx_pl_valid`` out
     - west
     - 457 ps (45% of clk)
     - 457 ps
   * - ``tx_amp_*`` out
     - east
     - 406 ps (40%)
     - 508 ps (50%)
   * - ``rx_amp_*`` in
     - east (base), north (B1)
     - 406 ps (40%)
     - 528 ps (52%)
   * - ``ring_in_*`` in, ``ring_out_*`` out
     - south
     - 3.2 ns (40% of ring_clk)
     - 3.2 ns
   * - ``scan_in``, ``scan_out``
     - south
     - 10% of the chain's clock, since they carry no data
     - same
   * - ``rst_n``, ``ring_rst_n``
     - south
     - maximum delay of one period of its clock, no hold check
     - same
   * - ``scan_en``, ``test_mode``
     - south
     - held at 0 in func; in shift 4 ns (40% of the shift period), timed to
       every scan enable, clock-gate test enable and reset bypass: setup
       against both clocks' windows, hold against the window of each
       register's own clock (the shift clocks are unrelated)
     - same

The sign-off runs give the worst slack over all endpoints, which include
every port path, but no slack per interface. Per-bus figures exist for the
amplitude buses under B1's budgets, on the base and on B1
(``make b1-ports``).

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - revision
     - result
     - run
   * - base
     - Setup +44.2 ps (func SS) over all endpoints; hold +7.1 ps (FF) in
       func and +1.7 ps in shift (``scan_en``), so every budget above was
       met.
     - thirteenth-pass sign-off of the top (``signoff run
       signoff/dm_top.toml -j 6 --record``,
       ``runs/dm_top/thirteenth_pass.txt``)
   * - base, under B1's amplitude budgets
     - RX setup +187.4 ps (SS), hold +7.0 ps (FF); TX setup +177.9 ps,
       hold +76.3 ps
     - ``make b1-ports`` on the thirteenth pass's top
   * - B1
     - RX setup +101.4 ps (SS), hold +48.1 ps (FF); TX setup +177.4 ps,
       hold +74.9 ps; over all endpoints setup +44.2 ps, hold +8.4 ps in
       func and +0.1 ps in shift (``scan_en``)
     - ``make b1 b1-ports`` and ``signoff run signoff/dm_top_b1.toml -j 6
       --record`` on the thirteenth pass's top
       (``runs/dm_top_b1/thirteenth_pass.rst``)
   * - ``scan_en`` and ``test_mode`` in shift, from the top's pins
     - ``scan_en`` setup +4,846.0 ps (SS), hold +1.7 ps (FF);
       ``test_mode`` setup +1,259.4 ps, hold +37.7 ps
     - ``make flat-timing``, flat across the three levels, thirteenth
       pass (``runs/flat_timing/thirteenth_run``)
   * - ``scan_en`` in shift, inside the partitions
     - lane setup +5,426.0 ps (SS), hold +35.6 ps (FF); dematcher setup
       +5,278.9 ps, hold +19.6 ps
     - ``runs/tools/port_slack.sh``, an OpenSTA session on each partition's thirteenth-pass
       sign-off run (its layout, parasitics and shift SDC), reporting from
       ``scan_en`` (``runs/sign_off_checks.rst``)

Inside the block each lane's ports have half of the clk period on each side,
and the dematcher's RX sample inputs a quarter and its other ports a half.
The lane met them in its sign-off run (setup +14.8 ps and hold +4.2 ps over
all endpoints, thirteenth pass, ``runs/dm_lane/thirteenth_pass.txt``). The
dematcher's sign-off run misses setup by 97.2 ps on 48 endpoints inside it
(the worst from a table entry control into ``u_table/tbl_rdata``) and hold
by 9.3 ps at FF on 13, from ``u_rows_a/fetch_read`` to engine scan inputs
(thirteenth pass, ``runs/dm_dematcher/thirteenth_pass.txt``). Three of the
hold misses are on its RX sample input budget (``amp_data[8]``, ``[6]`` and
``[14]`` to ``in_data``, -5.2, -3.6 and -3.2 ps); every other miss has
both ends on registers inside the partition. In the flat run, where the
top's own registers drive ``amp_data``, those three paths pass, and flat
timing misses only on the dematcher's internal paths
(``runs/flat_timing/thirteenth_run``).

Clocks
------

The specification's clock budget holds every clk sink, at every level, to
at most 595 ps of insertion at SS and to 100 ps of skew at SS and FF,
arrivals taken midway between early and late. The top's own registers are
balanced as one group within 40 ps to a fixed target of 540 ps. In B1 no
clock cell may be added, moved or resized.

.. list-table::
   :header-rows: 1
   :widths: 28 10 32 30

   * - figure
     - limit
     - result
     - run
   * - flat insertion, all clk sinks
     - 595 ps
     - 562.5 ps SS, 360.6 ps FF (530.2 ps SS on the eleventh pass's
       dematcher, after two repair rounds)
     - thirteenth pass, ``make clock-skew``
       (``runs/flat_timing/thirteenth_run``; ``runs/flat_timing/eleventh_run``)
   * - flat skew, all clk sinks
     - 100 ps
     - 109.2 ps SS (a miss), 67.3 ps FF (96.3 ps SS, 64.4 ps FF on the
       eleventh pass's dematcher)
     - same
   * - skew, top's own registers
     - 40 ps
     - 28.2 ps SS, 22.2 ps FF (27.9 and 17.8 ps on the eleventh pass's)
     - same
   * - dematcher, pin to registers (mean)
     - 325 +- 20 ps
     - 385 ps SS, 291 ps TT, 239 ps FF
     - dematcher's views, sixth pass (``make dm_dematcher-abstract``)
   * - top's own registers, mean arrival
     - 540 ps target
     - 453 ps SS, 352 ps TT, 296 ps FF, 24.4 ps skew, clock slew
       46.0 ps at most (midway between early and late arrival; the flow
       balances the late arrival to 537 to 545 ps)
     - seventh-pass sign-off of the top (``runs/dm_top/seventh_pass.txt``)
   * - trunk as built, clk pin to lane pins / dematcher pin
     - 240 / 215 ps
     - 286.9 to 288.3 / 192.6 ps after the tree (flow's estimate)
     - seventh pass, ``runs/dm_top/seventh_pass.txt``
   * - trunk, clk pin to lane pins
     - 240 ps
     - 324.4 to 329.1 ps
     - same, routed
   * - trunk, clk pin to dematcher pin
     - 215 ps
     - 272.3 ps
     - same, routed
   * - rebuilt trunk, to lane pins
     - 240 ps
     - 251.3 to 252.5 ps
     - global route only (``runs/dm_top/clock_trunk.rst``)
   * - rebuilt trunk, to dematcher pin
     - 215 ps
     - 196.1 ps
     - same
   * - dematcher tap ahead of the centre, lane pins / dematcher pin
     - 240 / 215 ps
     - 287 / 192 ps after the tree (M5 estimate), third-pass dematcher view
     - trial, ``runs/dm_top/clock_trunk.rst``
   * - lane, pin to registers (mean)
     - 300 +- 20 ps
     - 305.8 ps SS, 234.1 ps TT, 193.0 ps FF
     - lane's views, fifth pass (``runs/dm_lane/clock_slew.rst``)
   * - lane, own clock skew
     - none of its own
     - 81.3 ps
     - lane sign-off, fifth pass (``runs/dm_lane/signoff.txt``)
   * - ring_clk, all sinks
     - none
     - 120.2 ps mean, 5.3 ps skew (SS)
     - third pass (``runs/flat_timing``)

The rows on the trunk and on the top's mean arrival come from the seventh
pass's top and were not read again on later rebuilds. On the thirteenth
pass's netlists the lanes' sinks lie at 485.0 to 526.6 ps at SS, the
dematcher's at 467.2 to 562.5 ps and the top's registers at 453.4 to
481.6 ps (midway between early and late arrival,
``runs/flat_timing/thirteenth_run``). The flat skew of 109.2 ps, over the
100 ps limit, is set by one late memory clock pin of the dematcher
(``u_drain/u_buffer1/u_regfile/rclk``), which its second repair round,
outside the build, levels: on the eleventh pass's dematcher after that
round the skew was 96.3 ps. The
lane trunk pins arrive about 47 ps after their 240 ps budget, which the
lanes' own insertion, below its budget, takes up in the flat insertion
figure. The port skew at the top is 6.6 ps in the seventh-pass sign-off
run. B1's clock figures are in ``runs/dm_top_b1/thirteenth_pass.rst``.

Power and IR drop
-----------------

The activity comes from the testbench's sustained workload, without cell
delays, and each memory counts the specification's 2.0 mW (64x256) or
1.0 mW (64x64). The IR-drop limit is shared as 1% at the top, fed over its
M7 pins, and 2% in each partition, fed over its M6 pins.

.. list-table::
   :header-rows: 1
   :widths: 20 12 34 34

   * - level
     - power
     - static IR drop (limit)
     - run
   * - ``dm_lane``
     - 18.0 mW
     - 0.58% (2%)
     - lane sign-off, fifth pass (``runs/dm_lane/signoff.txt``); 18.0 mW
       again in the thirteenth pass
   * - ``dm_dematcher``
     - 41.2 mW
     - 0.79% VDD, 0.62% VSS (2%)
     - sixth-pass sign-off (``runs/dm_dematcher/signoff.txt``); 41.2 mW
       and 0.79% again in the thirteenth pass's run
   * - ``dm_top``, own cells
     - 3.16 mW
     - 0.77% VDD, 0.77% VSS (1%) in the fourth-pass trial
     - seventh-pass sign-off for the power, fourth-pass trial for the drop
       (``runs/dm_top/closure.rst``)
   * - ``dm_top``, with the partitions
     - 116.5 mW, each partition at its own run's figure
     - 2.02% VDD, 1.92% VSS (1%)
     - thirteenth-pass sign-off of the top (``runs/dm_top/thirteenth_pass.txt``)

The top's total of 116.5 mW counts each lane at 18.0 mW and the
dematcher at 41.2 mW from their own runs. Its 2.02% is set by where the
sign-off check draws a hardened block's whole current (at one column at
its centre), and nearly all of the drop falls along 2.7 um of the
dematcher's own M6 pin (``runs/dm_top/ir_cause.rst``). It is open as a
tool row.

Scan
----

Every flop is on a chain except the first stage of each two-flop
synchronizer and the reset synchronizers' flops. The scan flops (SDFH) have
only a QN output, so each stage inverts. ``scan_en`` drives every scan
enable and the clock gates' test enable, and ``test_mode`` bypasses the
reset synchronizers. Shift runs at 100 MHz on both clocks with ``scan_en``
and ``test_mode`` high and both resets held high. A chain of N flops returns
its input inverted when N is odd.

===== ================ ================= ======== ============================ ===============
chain in               out               clock    contents                     flops
===== ================ ================= ======== ============================ ===============
0     ``scan_in[0]``   ``scan_out[0]``   clk      lane XI, then lane XQ        2 x 1,350
1     ``scan_in[1]``   ``scan_out[1]``   clk      lane YI, then lane YQ        2 x 1,350
2     ``scan_in[2]``   ``scan_out[2]``   clk      dematcher, then the top's    5,173 + 903
                                                  clk flops
3     ``scan_in[3]``   ``scan_out[3]``   ring_clk the top's ring_clk flops     145
===== ================ ================= ======== ============================ ===============

The counts are those of the final netlists. The scan shift simulation
passes on the final netlists of the thirteenth pass (``make
scan-shift-dm_lane``, ``make scan-shift-dm_dematcher``, and ``make
scan-shift-dm_top`` for every chain through all three levels).

Resets
------

``rst_n`` (core) and ``ring_rst_n`` (ring) are asynchronous and active low.
Each is synchronized into its own domain with asynchronous assertion and
synchronous release. The handshake outputs (``tx_pl_ready``,
``rx_pl_valid``, ``tx_amp_valid`` with ``tx_amp_sof``, ``ring_out_valid``)
drop in the cycle the reset asserts.

============== ========== ================================ ==================================
reset          domain     minimum low time                 end of reset
============== ========== ================================ ==================================
``rst_n``      clk        16 clk cycles                    third clk edge after the rise
``ring_rst_n`` ring_clk   4 ring_clk cycles (32 ns)        third ring_clk edge after the rise
============== ========== ================================ ==================================

Both minimums hold with both clocks running. Every port accepts a transfer
in the first cycle after its reset ends. The specification requires no
order between the two. Each may be asserted alone, in mid-traffic, or
together with the other, and the interface specification (Register ring)
gives the outcome of each case for a ring access in flight. ``rst_n`` keeps
the stored coefficient rows, but a row that was being assembled when it
asserted must be written again. During shift the tester holds both resets
high.

No request or broadcast may reach the ring node until both resets have been
applied with both clocks running. Until then the two sides of the ring
handshake can disagree, and the node can drop a request without a response,
which stops a ring master that waits for it.

Estimates
---------

The memories have typical-only timing views, so the following are estimates:

* every timing figure of a path through a memory (the partitions' constraints derate the memories by 10% instead of
  5% for this reason),
* the partitions' Liberty views, whose arcs include those paths, and so
  the top's slack and port budgets timed on them,
* power and IR drop, in which each memory counts a stated figure.

Open
----

* Only the lane is signed off (``runs/dm_lane/thirteenth_pass.txt``). The
  dematcher and the top are not.
* The dematcher's sign-off run on its router's database misses setup
  (-97.2 ps), hold (-9.3 ps at FF, three of the 13 endpoints on the RX
  sample inputs ``amp_data``), slew on 83 pins and clock slew (71.3 ps on
  18 pins) (``runs/dm_dematcher/thirteenth_pass.txt``). Its tree lies at
  384 to 403 ps against 325 +- 20 ps.
* The flat clock skew over all clk sinks is 109.2 ps at SS, over its
  100 ps limit, set by one late memory clock pin of the dematcher
  (``runs/flat_timing/thirteenth_run``).
* The top's and B1's sign-off runs are open on IR, a tool row, and on the
  dematcher's own verdict. The hand-off views and both revisions' figures
  rest on the dematcher's router database, and are made again once the
  dematcher is closed.
* ``scan_en``'s hold margin in shift is thin: +1.7 ps at FF from the top's
  pin to ``u_registers/tbl_wdata[3]`` on the base and +0.1 ps on B1; on
  the base that register's clock arrives 44.6 ps after the register from
  which the budget counts. A tester that changes
  ``scan_en`` right at a clk edge leaves no more than that.
* The hand-off holds no abstract (LEF and Liberty) of ``dm_top`` itself.
