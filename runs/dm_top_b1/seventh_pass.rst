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
ended with no marker. The count's failing case (``make
b1-check-bad``), a copy of this B1 with every 50th cell of the lane moved
by one site, fails as it must:

::

  dm_lane           19954      399      399   2.00%   1.0%  FAIL

Sign-off
--------

``signoff run signoff/dm_top_b1.toml -j 4 --record`` failed crossings on a
shift-mode entry for the two resets that matched nothing, since shift
holds both resets at 1. The base's configuration had lost that entry in
the fourth pass, and B1's still had it. It was removed, and crossings alone
then passed (8 of 8 items, ``--only crossings``). The other checks:

=========== =========================================================
check       result
=========== =========================================================
frozen      PASS, 6 of 6 (ports, clock tree, logic, pins with the 26
            RX pins excepted, outline)
slack       PASS, setup +36.1 ps (base +36.3), hold +8.0 ps (base +9.1)
clocks      PASS, skew 26.1 ps (base 24.4), port skew 7.4 ps (6.6)
drc, lvs    PASS
ir          open, the tool row of the base (2.02% VDD)
levels      open, the dematcher's own run is OPEN
=========== =========================================================

The clk mean arrival at the top's registers moved from 453.3 to 451.1 ps
at SS and ring_clk's from 113.4 to 113.5 ps. B1 adds no clock cell, but
its route takes up and draws again the wires of the nets it touches, and
the detailed router moves neighbouring wires, clock wires among them.

Excerpt of the run, survivors' notes left out:

::

  signoff 1.6d: dm_top_b1 (block, asap7); logs in /var/cache/dunoon-build/signoff/dm_top_b1
  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  lock         1 of 1 items passed, 0 s
  N/A   antenna      the kit has no antenna rules
  PASS  size         2 of 2 items passed, 29 s
          note: cells inside dm_dematcher, dm_lane are not counted
  PASS  structure    6 of 6 items passed, 41 s
  PASS  placement    4 of 4 items passed, 42 s
  PASS  frozen       6 of 6 items passed, 46 s
          note: pins: frozen.except allows 26 changes
  PASS  grid         7 of 7 items passed, 46 s
  PASS  design       14 of 14 items passed, 48 s
  PASS  parasitics   3 of 3 items passed, 67 s
  PASS  electrical   13 of 13 items passed, 68 s
          note: neither Liberty nor the SDC limits fanout
  PASS  slack        33 of 33 items passed, 68 s
          note: timed by the project's Liberty views as given, not flat: dm_lane, dm_dematcher
  PASS  corners      11 of 11 items passed, 69 s
          note: one set of RC rules serves the slow and the fast corner
  PASS  equiv        6 of 6 items passed, 320 s
          note: compared only with scan_en = 0
          note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3]
  PASS  routing      6 of 6 items passed, 489 s
          note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
  FAIL  crossings    8 of 9 items passed, 569 s
          fail other/rst_n: rst_n, ring_rst_n: matches no crossing that an earlier entry has not taken; see crossings/crossings.tsv (an input that the SDC times as synchronous counts once from names it)
          note: mode shift only shifts scan chains, and was not searched
          note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
          note: listed with a reason, and not verified: other/rst_n
          note: structure only: Gray coding, pulse widths and the data's stability are left to the bench
  PASS  clocks       16 of 16 items passed, 584 s
  PASS  constrained  19 of 19 items passed, 584 s
          note: timed by set_max_delay alone, with no port budget: ring_rst_n, rst_n
  PASS  sdc          21 of 21 items passed, 586 s
          note: the design's flow.sdc names constraints/dm_top.func.sdc, which the main [[mode]] does not list
  PASS  exceptions   3 of 3 items passed, 586 s
  PASS  macros       11 of 11 items passed, 588 s
          note: fakeram7_64x256 is not placed at this level, so its views were not compared
          note: fakeregfile_64x64 is not placed at this level, so its views were not compared
  PASS  bench        16 of 16 items passed, 595 s
  PASS  coverage     3 of 3 items passed, 690 s
          note: 7 points in constant functions, or in code that constants switch off, are not counted
  PASS  power        4 of 4 items passed, 748 s
          note: activity comes from a run without cell delays, so glitch power is left out
          note: each dm_lane counts with the 18 mW of its own run
          note: each dm_dematcher counts with the 41.19 mW of its own run
  PASS  rtl          7 of 7 items passed, 815 s
          note: compared only with scan_en = 0
          note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3]
  OPEN  ir           0 of 2 items passed, 826 s
          fail drop/VDD: 2.0206 % (at most 1), 14.1 mV at u_dematcher (215.136, 32.204) [open: tool: as dm_top:ir, the check draws the dematcher's whole current at one column at its centre on each of its M6 supply pins (runs/dm_top/ir_cause.rst); B1 changes no partition and no supply]
          fail drop/VSS: 1.9246 % (at most 1), 13.5 mV at u_dematcher (215.136, 31.82) [open: tool: as dm_top:ir, the check draws the dematcher's whole current at one column at its centre on each of its M6 supply pins (runs/dm_top/ir_cause.rst); B1 changes no partition and no supply]
          note: static, with ideal supplies: VDD over its 80 pin shapes on M7; VSS over its 80 pin shapes on M7
  PASS  lvs          7 of 7 items passed, 852 s
          note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
          note: traced to their pins, and not checked inside: dm_dematcher, dm_lane
  PASS  gatesim      24 of 24 items passed, 926 s
  PASS  mutants      2 of 2 items passed, 2717 s
  PASS  drc          3 of 3 items passed, 3406 s
          note: the deck ran on 190 of the die's 946 windows; --seed draws others
          note: 88048 markers lie in 17 rules that stock blocks break too, and are not judged
  OPEN  levels       1 of 2 items passed, 0 s
          fail dm_dematcher: build/signoff/dm_dematcher/report.json says OPEN [open: the dematcher's own sign-off run is OPEN (slack, clocks, electrical; runs/dm_dematcher/signoff.txt), so B1's levels check cannot pass]
  PASS  goals        5 of 5 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       20 figures were written to runs/signoff.csv, not compared
  figures: bench_tx_amplitudes_per_clock=12 bench_rx_amplitudes_per_clock=12 bench_tx_latency_clocks=8 bench_rx_latency_clocks=9 bench_workload_start_ns=66864 bench_workload_end_ns=70012 bench_cycles=69778 synth_cells=7923 die_area_um2=92381 core_area_um2=92381 cell_area_um2=1179.1 wire_length_um=1.11
  SIGNOFF FAIL dm_top_b1 (not signed off): 27 passed; failed: crossings; open: ir, levels; not applicable: antenna, rebuilt, faults, record
