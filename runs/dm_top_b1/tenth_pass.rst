dm_top B1 on the tenth pass's top
=================================

The tenth pass's top was rebuilt from synthesis (``runs/dm_top/tenth_pass.txt``),
and B1 ran on it with its scripts unchanged, 3 threads:

::

  make b1 b1-ports b1-check b1-check-bad THREADS=3
  signoff run signoff/dm_top_b1.toml -j 5 --record

The RX amplitude pins landed where they did on the earlier bases, on M5 at
the north edge: ``rx_amp_valid`` at x = 422.460 um, ``rx_amp_sof`` at
422.604 um and ``rx_amp_data[i]`` at 422.748 + 0.144 i um. The script
opened 269 cells and 325 nets to repair, routed 59 amplitude nets over
50 um again (89 nets touched, 61 wires taken up), and its router ended at 0
markers.

Amplitude port slack under B1's budgets (``make b1-ports``, sign-off's
functional mode):

========== ================ ================ ================ ================
revision   RX setup (SS)    RX hold (FF)     TX setup (SS)    TX hold (FF)
========== ================ ================ ================ ================
base       +187.4 ps        +7.0 ps          +177.9 ps        +76.3 ps
B1         +101.4 ps        +48.1 ps         +177.4 ps        +74.9 ps
========== ================ ================ ================ ================

The script's own session, which times the flow's constraints with
``test_mode`` free, read TX setup -34.8 ps after its route: that is the
``rst_n`` path through the east synchronizer's test-mode bypass to
``tx_amp_data`` under B1's 508 ps output delay, which sign-off's modes hold
off (``runs/dm_top/resistance_aware.rst``). The B1 port report and the
sign-off run do not time it.

Changed instances (``make b1-check``); ``make b1-check-bad`` still rejects
a copy with 2% of the lane's cells moved:

::

  level              base  changed  missing   share  limit  result
  dm_top             8776       27        1   0.31%   4.0%  PASS
  dm_lane           19938        0        0   0.00%   1.0%  PASS
  dm_dematcher      47940        0        0   0.00%   1.0%  PASS

The sign-off run passes 28 checks, frozen (6 of 6), crossings, clocks, DRC
and LVS among them, with setup +44.2 ps and hold +8.4 ps, and is OPEN on ir
(the tool row) and levels. Its levels check also failed the lane item, and
its power check counted each lane at zero (44.406 mW), for the reason given
in ``runs/dm_top/tenth_pass.txt``: the lane's GDS had been written again
after the lane's own run, whose sign-off ran again during this run.

::

  signoff 1.6d: dm_top_b1 (block, asap7); logs in /var/cache/dunoon-build/signoff/dm_top_b1
  PASS  lock         1 of 1 items passed, 0 s
  N/A   rebuilt      no [[rebuilt]] view is listed
  N/A   antenna      the kit has no antenna rules
  PASS  size         2 of 2 items passed, 22 s
          note: cells inside dm_dematcher, dm_lane are not counted
  PASS  structure    6 of 6 items passed, 26 s
  PASS  placement    4 of 4 items passed, 28 s
  PASS  crossings    8 of 8 items passed, 35 s
          note: mode shift only shifts scan chains, and was not searched
          note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
          note: structure only: Gray coding, pulse widths and the data's stability are left to the bench
  PASS  grid         7 of 7 items passed, 37 s
  PASS  frozen       6 of 6 items passed, 39 s
          note: pins: frozen.except allows 26 changes
  PASS  design       14 of 14 items passed, 41 s
  PASS  parasitics   3 of 3 items passed, 60 s
  PASS  electrical   13 of 13 items passed, 60 s
          note: neither Liberty nor the SDC limits fanout
  PASS  slack        33 of 33 items passed, 60 s
          note: timed by the project's Liberty views as given, not flat: dm_lane, dm_dematcher
  PASS  corners      11 of 11 items passed, 68 s
          note: one set of RC rules serves the slow and the fast corner
  PASS  equiv        6 of 6 items passed, 127 s
          note: compared only with scan_en = 0
          note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3]
  PASS  constrained  19 of 19 items passed, 264 s
          note: timed by set_max_delay alone, with no port budget: ring_rst_n, rst_n
  PASS  clocks       16 of 16 items passed, 264 s
  PASS  sdc          21 of 21 items passed, 265 s
          note: the design's flow.sdc names constraints/dm_top.func.sdc, which the main [[mode]] does not list
  PASS  exceptions   3 of 3 items passed, 265 s
  PASS  routing      6 of 6 items passed, 296 s
          note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
  PASS  macros       11 of 11 items passed, 337 s
          note: fakeram7_64x256 is not placed at this level, so its views were not compared
          note: fakeregfile_64x64 is not placed at this level, so its views were not compared
  PASS  bench        16 of 16 items passed, 414 s
  PASS  power        4 of 4 items passed, 500 s
          note: activity comes from a run without cell delays, so glitch power is left out
          note: each dm_dematcher counts with the 41.19 mW of its own run
          note: the power of dm_lane is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
  PASS  coverage     3 of 3 items passed, 554 s
          note: 7 points in constant functions, or in code that constants switch off, are not counted
  PASS  gatesim      24 of 24 items passed, 580 s
  OPEN  ir           0 of 2 items passed, 585 s
          fail drop/VDD: 2.0206 % (at most 1), 14.1 mV at u_dematcher (215.136, 32.204) [open: tool: as dm_top:ir, the check draws the dematcher's whole current at one column at its centre on each of its M6 supply pins (runs/dm_top/ir_cause.rst); B1 changes no partition and no supply]
          fail drop/VSS: 1.9246 % (at most 1), 13.5 mV at u_dematcher (215.136, 31.82) [open: tool: as dm_top:ir, the check draws the dematcher's whole current at one column at its centre on each of its M6 supply pins (runs/dm_top/ir_cause.rst); B1 changes no partition and no supply]
          note: static, with ideal supplies: VDD over its 80 pin shapes on M7; VSS over its 80 pin shapes on M7
  PASS  rtl          7 of 7 items passed, 609 s
          note: compared only with scan_en = 0
          note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3]
          note: not a full proof: 4 of 3912 compare points rest on 20000 random cycles (u_ring_core.core_rdata[30], u_ring_core.core_rdata[31], u_ring_node.response_data[30] and 1 more)
  PASS  lvs          7 of 7 items passed, 764 s
          note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
          note: traced to their pins, and not checked inside: dm_dematcher, dm_lane
  PASS  mutants      2 of 2 items passed, 1682 s
          note: survivor 90 (control): rtl/dm_lane_index.sv:161: 'full && !boundary' stuck at 0, in the logic of u_lane_xq.u_index.full
          note: survivor 97 (control): rtl/dm_dem_table.sv:51: u_dematcher.u_table.u_request_gate.enable stuck at 1
          note: survivor 98 (control): rtl/dm_top_packer.sv:96: 'fill != 7'd0' stuck at 0 in 'fill != 7'd0 || flush', in the logic of u_packer.packer_busy
          note: survivor 107 (control): rtl/dm_top_registers.sv:111: u_registers.g_counter[1].clear stuck at 0 as the condition of 'counter[index] <= {15'd0, event_pulse[index]};', in the logic of u_registers.counter
  PASS  drc          3 of 3 items passed, 2468 s
          note: the deck ran on 190 of the die's 946 windows; --seed draws others
          note: 89216 markers lie in 17 rules that stock blocks break too, and are not judged
  OPEN  levels       0 of 2 items passed, 0 s
          fail dm_lane: no run of its own has judged this GDS; see 'signoff help levels' [open: the dematcher's own sign-off run is OPEN (slack, clocks, electrical; runs/dm_dematcher/signoff.txt), so B1's levels check cannot pass]
          fail dm_dematcher: build/signoff/dm_dematcher/report.json says OPEN [open: the dematcher's own sign-off run is OPEN (slack, clocks, electrical; runs/dm_dematcher/signoff.txt), so B1's levels check cannot pass]
  PASS  goals        5 of 5 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       20 figures were written to runs/signoff.csv, not compared
  figures: bench_tx_amplitudes_per_clock=12 bench_rx_amplitudes_per_clock=12 bench_tx_latency_clocks=8 bench_rx_latency_clocks=9 bench_workload_start_ns=66864 bench_workload_end_ns=70012 bench_cycles=69778 synth_cells=7923 die_area_um2=92381 core_area_um2=92381 cell_area_um2=1179.4 wire_length_um=1.11
  SIGNOFF OPEN dm_top_b1 (not signed off): 28 passed; open: ir, levels; not applicable: antenna, rebuilt, faults, record
