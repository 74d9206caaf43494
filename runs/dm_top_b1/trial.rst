dm_top B1: trial on the third-pass top
======================================

Revision B1 moves the RX amplitude bus (``rx_amp_data``, ``rx_amp_valid``,
``rx_amp_sof``) from the east edge to the eastern third of the north edge
(x at least 286.56 um on the 429.84 um top), with an input delay of 528 ps
(52% of clk). The TX amplitude outputs get an output delay of 508 ps (50%).
The clock trees, the outline, every other pin and both latencies stay as
they are. ``make b1`` runs ``eco/b1.tcl`` on the routed base top. It places
the pins, buffers each of them, resizes cells in the amplitude cones with
registers, clock cells and partitions held, routes the changed and long
amplitude nets again and fills. The flow's final stage then writes the
netlist, the SPEF and the merged GDS.

This trial ran on the third-pass trial top and its partition views, not on
the closed base. The dematcher in those views is
the third pass's, with its unfinished route, so the trial shows that the
script runs and what it changes, and says nothing about sign-off of the
closed base. The memories inside the partitions have typical-only views,
so every timing figure is an estimate. Every run used 2 threads:

::

  B1_TRIAL="THREADS=2 NUM_CORES=2 B1_BASE=build/pass3/base \
    LANE_VIEWS=/var/cache/dunoon-build/views_lane_final DEMATCHER_VIEWS=build/pass3/views_dem"
  make b1 $B1_TRIAL
  make b1-ports b1-check b1-check-bad $B1_TRIAL

New pins
--------

The script puts the 26 RX pins on M5 at the top of the east channel, in the
widest gap between the channel's M5 straps at the north edge, three tracks
(0.144 um) apart. Each pin is 0.024 x 0.3 um and reaches the north edge
at y = 214.92 um.

================== ===== ===================================================
port               layer x, um
================== ===== ===================================================
``rx_amp_valid``   M5    422.460
``rx_amp_sof``     M5    422.604
``rx_amp_data[i]`` M5    422.748 + 0.144 i (426.060 for bit 23)
================== ===== ===================================================

Every pin gets a BUFx6f 2 um below it (``b1_rx_port_buffer_0`` to
``_25``), and the 26 runs down the east channel to the port registers get a
routing rule of three times the least spacing on M2 to M7. The base's hold
buffers on the RX paths stay where they are.

Port slack
----------

``make b1-ports`` times the base and B1 under the B1 constraints
(``eco/b1_ports.tcl``, with the extracted SPEF of each). Worst slack in ps,
with the TNS where it is negative:

===== ===== ====== ================== ======
bus   check corner base               B1
===== ===== ====== ================== ======
RX    setup SS     +83.1              +15.8
RX    hold  SS     +81.7              +134.3
RX    setup FF     +256.1             +208.1
RX    hold  FF     +23.9              +57.1
TX    setup SS     -24.8 (TNS -467.3) +19.1
TX    hold  SS     +129.8             +126.0
TX    setup FF     +133.3             +173.0
TX    hold  FF     +55.1              +53.9
===== ===== ====== ================== ======

The RX setup slack drops because each input now crosses some 145 um of
wire from the north edge, and the input delay rose from 406 to 528 ps. The
worst RX path still runs through the base's hold chain of six BUFx2:

::

                      528.0 1278.5 v input external delay
     1    1.3   16.6    2.8 1281.3 v rx_amp_data[6] (in)
     1   14.3   31.7   35.5 1316.8 v b1_rx_port_buffer_8/Y (BUFx6f_ASAP7_75t_R)
     1    2.0   20.0   71.6 1388.3 v hold3050/Y (BUFx2_ASAP7_75t_R)
     ...
                18.3    0.7 1596.5 v u_amp_ports/rx_data[6]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
                              15.8   slack (MET)

The TX miss in the base was the reset gating of the amplitude outputs, whose
signal comes from ``u_east_reset_sync/hold_n`` at the southwest corner
through five buffers. B1 sized up two of those buffers, the AND2 gates and the
output buffers, and routed the long TX nets again.

Changed instances
-----------------

``make b1-check`` (``eco/b1_count.py``) compares B1's merged GDS with the
base's, structure by structure, and counts every instance that the base
lacks at that place, orientation and master. Fill, decap and tap cells are
left out.

============ ================== ======= ===== =====
level        instances in base  changed share limit
============ ================== ======= ===== =====
dm_top       9,119              61      0.67% 4%
dm_lane      18,833             0       0%    1%
dm_dematcher 42,094             0       0%    1%
============ ================== ======= ===== =====

The 61 are 28 added buffers (26 at the RX pins and 2 that split a TX load)
and 33 resized cells (``b1_changes.txt`` in the run's reports). None is a
register or drives a clock net, since the script holds both. ``make
b1-check-bad`` moves every 50th cell of the lane's structure by one site
(376 cells) and must fail, and it does:

::

  dm_lane           18833      376      376   2.00%   1.0%  FAIL

Sign-off subset
---------------

We ran the checks that judge B1 without a full run, on B1 and, with the same
configuration, on the base as its own B1 database:

::

  signoff run signoff/dm_top_b1.toml --only lock,frozen,sdc,constrained,exceptions,slack,clocks,electrical \
    -j 2 -D base=build/pass3/base -D lane_views=/var/cache/dunoon-build/views_lane_final \
    -D dematcher_views=build/pass3/views_dem --out build/signoff/b1_try

=========== ============================== ==============================
check       base under B1                  B1
=========== ============================== ==============================
lock        PASS                           PASS
frozen      not run                        PASS (6 of 6)
sdc         PASS                           PASS
constrained PASS                           PASS
exceptions  PASS                           PASS
clocks      PASS                           PASS
slack       FAIL, setup -58.6 ps and TX    FAIL, setup -60.0 ps
            output setup -24.9 ps
electrical  FAIL, 15 slew pins at SS       FAIL, 15 slew pins at SS
=========== ============================== ==============================

The frozen check holds ports, clock trees, logic, pins (the RX pins
excepted) and the outline to the base database. It counted 28 cells added,
none removed, 33 resized, 5 moved and 161 nets routed again. The clock
figures barely move:

================================= ======= =======
figure                            base    B1
================================= ======= =======
clk mean arrival, SS, ps          702.97  703.09
ring_clk mean arrival, SS, ps     120.19  121.19
clock skew, ps                    39.98   39.94
port skew, ps                     22.97   23.13
worst hold slack, ps              +3.06   +0.84
================================= ======= =======

Both failures are the base's own and lie outside the amplitude cones. The
setup miss is the payload valid into the unpacker, which the top's closure
record (fixes after the third sign-off run) has since registered at the
pins:

::

  fail setup/func/SS: -0.060014 ns (at least 0), tx_pl_valid to u_unpacker/pair_end[3][7]$_DFFE_PP_/D;
       148 of 2796 endpoints miss, by 5.118 ns in all
  fail slew/func/SS: 15 pins over; worst u_registers/_1516_/Y 0.4326 ns (at most 0.32)

It lost 1.4 ps and one endpoint in B1, and ring_clk gained 1 ps of
latency. B1 re-runs the global route of the whole design and the detailed
router moves neighbouring wires, clock wires included, even where their
nets keep their routes.

Failures on the way
-------------------

Earlier versions of the script ran on the same base (logs in
``build/explore``). Each routed with no marker, and the routed slack of
the amplitude buses at SS was:

===== ========== ========== ====================================================
trial RX setup   TX setup   change seen in its log
===== ========== ========== ====================================================
1     +1.3 ps    -20.1 ps   stopped after the route on a Tcl error
2     -28.3 ps   -125.6 ps
3     -93.9 ps   -1.4 ps    61 long amplitude nets routed again
4     -48.0 ps   -1.0 ps
5     +16.9 ps   +18.0 ps   spacing rule on the 26 RX runs
===== ========== ========== ====================================================

The script's comments give the reasons for what it does now: no
repeaters from the resizer, M3 closed to the rerouted nets, and the wide
spacing on the RX runs.

The first sign-off configuration froze placement and pin order as well.
On the trial 5 database it failed both:

::

  fail placement: 5 changes: _087_ (was 264.33 75.06 R0, is 264.492 75.06 R0), ...
  fail pin_order: 1 changes: tx_amp_valid (was right edge after rx_amp_data[23], is right edge after the corner)

The five are resized cells that legalization moved, which B1 may do within
its limits, and ``tx_amp_valid`` only lost its neighbour when the RX pins
left the east edge. Both kinds are now left out of ``[frozen]``, the
change count holds the moved cells, and pins still holds every other pin's
shape. With that change frozen passed on the trial 5 database and on this
run.

Open
----

Not run here: equiv and rtl (B1 only adds buffers and sizes cells, but no
proof was run), placement, routing, antenna, DRC, LVS, power, IR drop,
levels, goals and record. ``record`` needs a row for dm_top_b1 in
``runs/signoff.csv``. The trial base carries the third pass's payload
setup miss and slew misses, so the figures above say nothing about a pass
on the closed base. ``make b1`` took about 70 minutes on 2 threads, most of
it in detailed routing (444 markers after the first pass, none after the
fourth).
