dm_top B1 on the seventh pass's top
===================================

B1 moves the RX amplitude bus (``rx_amp_data``, ``rx_amp_valid``,
``rx_amp_sof``) to the eastern third of the north edge and gives it an
input delay of 528 ps (52% of clk), and gives the TX amplitude outputs an
output delay of 508 ps (50%). ``eco/b1.tcl`` is unchanged since the trial
on the third pass's top (``trial.rst``). This run is on the seventh pass's
routed top, which sits on the sixth pass's partition views. That base is
not closed: the dematcher's own sign-off run is open
(``runs/dm_dematcher/signoff.txt``), so B1 has to run again once the
dematcher changes. Every run used 2 threads:

::

  make b1 b1-ports b1-check THREADS=2
  signoff run signoff/dm_top_b1.toml -j 4 --record

The first command ran with ``B1_BASE`` at a scratch copy of the top, which
was then copied into the top's own build folder unchanged, so the base
database is the same file that ``signoff/dm_top_b1.toml`` names.

New pins
--------

The script put the 26 RX pins on M5 in the widest gap between the east
channel's M5 supply straps at the north edge, three tracks (0.144 um)
apart, 0.024 x 0.3 um each, reaching the edge at y = 214.92 um. The places
are the same as on the third pass's top:

================== ===== ==============================================
port               layer x, um
================== ===== ==============================================
``rx_amp_valid``   M5    422.460
``rx_amp_sof``     M5    422.604
``rx_amp_data[i]`` M5    422.748 + 0.144 i (426.060 for bit 23)
================== ===== ==============================================

Port slack
----------

``make b1-ports`` (``eco/b1_ports.tcl``) times the base and B1 under the
B1 constraints, each with its own extracted SPEF. Worst slack in ps, no
negative slack anywhere:

===== ===== ====== ======= =======
bus   check corner base    B1
===== ===== ====== ======= =======
RX    setup SS     +179.2  +107.2
RX    hold  SS     +46.6   +111.2
RX    setup FF     +311.1  +258.6
RX    hold  FF     +10.1   +49.4
TX    setup SS     +180.3  +179.9
TX    hold  SS     +148.7  +150.6
TX    setup FF     +308.0  +315.0
TX    hold  FF     +69.1   +70.4
===== ===== ====== ======= =======

The RX setup slack drops by 72 ps, since each input now crosses about
145 um of wire from the north edge and its input delay rose from 406 to
528 ps. The TX miss that the third pass's base had under B1's output
delay (-24.8 ps, the reset gating of the amplitude outputs) does not occur
on this base. We did not trace which of the changes since then removed it.

The script's own log reads -47.8 ps for the base's TX outputs at SS. That
session reads the B1 constraints without the sign-off's mode setting, so
``scan_en`` and ``test_mode`` are left free and shift paths into the TX
outputs are timed as well. ``b1_ports.tcl`` and the sign-off run set the
functional mode.

Changed instances
-----------------

``make b1-check`` (``eco/b1_count.py``) compares B1's merged GDS with the
base's, level by level:

============ ================== ======= ===== =====
level        instances in base  changed share limit
============ ================== ======= ===== =====
dm_top       8,781              33      0.38% 4%
dm_lane      19,954             0       0%    1%
dm_dematcher 47,940             0       0%    1%
============ ================== ======= ===== =====

The 33 are the 26 RX port buffers and seven resized buffers, three in
the east reset synchronizer's fan-out, three in the TX output cone and
one RX input buffer (``b1_changes.txt`` in the run's reports). The script
opened 264 cells and 320 nets to repair, routed the 58 amplitude nets over
50 um again, touched 92 nets and took up 64 wires, and its detailed route
ended with no marker. The failing case of the count (``make
b1-check-bad``) was not run again in this pass; it failed as it must on
the third pass's B1 (``trial.rst``).
