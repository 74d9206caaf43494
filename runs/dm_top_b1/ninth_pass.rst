dm_top B1 on the ninth pass's top
=================================

The ninth pass's top is the seventh pass's database clocked and routed again
on the ninth pass's lane views, and came out bit for bit the same
(``runs/dm_top/ninth_pass.txt``), so B1 ran again on it with its scripts
unchanged, 4 threads:

::

  make b1 b1-ports b1-check THREADS=4
  signoff run signoff/dm_top_b1.toml -j 4 --record

Its port slack and change counts are the seventh pass's
(``seventh_pass.rst``): RX setup +107.2 ps and hold +49.4 ps, TX setup
+179.9 ps and hold +70.4 ps; the top 33 of 8,781 instances changed (0.38%),
the lanes and the dematcher none (``changes_by_level.txt`` below). The
sign-off run passes 28 checks, crossings and frozen among them, and is OPEN
on the same two rows as the base: ir (the tool row) and levels (the
dematcher's own run is open).

::

  level              base  changed  missing   share  limit  result
  dm_top             8781       33        7   0.38%   4.0%  PASS
  dm_lane           19938        0        0   0.00%   1.0%  PASS
  dm_dematcher      47940        0        0   0.00%   1.0%  PASS

::

  signoff 1.6d: dm_top_b1 (block, asap7); logs in /var/cache/dunoon-build/signoff/dm_top_b1
  PASS  lock         1 of 1 items passed, 0 s
  N/A   rebuilt      no [[rebuilt]] view is listed
  N/A   antenna      the kit has no antenna rules
  PASS  placement    4 of 4 items passed, 13 s
  PASS  grid         7 of 7 items passed, 18 s
  PASS  size         2 of 2 items passed, 20 s
          note: cells inside dm_dematcher, dm_lane are not counted
  PASS  structure    6 of 6 items passed, 24 s
  PASS  frozen       6 of 6 items passed, 26 s
          note: pins: frozen.except allows 26 changes
  PASS  design       14 of 14 items passed, 35 s
  PASS  crossings    8 of 8 items passed, 43 s
          note: mode shift only shifts scan chains, and was not searched
          note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
          note: structure only: Gray coding, pulse widths and the data's stability are left to the bench
  PASS  equiv        6 of 6 items passed, 214 s
          note: compared only with scan_en = 0
          note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3]
  PASS  parasitics   3 of 3 items passed, 230 s
  PASS  electrical   13 of 13 items passed, 231 s
          note: neither Liberty nor the SDC limits fanout
  PASS  slack        33 of 33 items passed, 232 s
          note: timed by the project's Liberty views as given, not flat: dm_lane, dm_dematcher
  PASS  corners      11 of 11 items passed, 235 s
          note: one set of RC rules serves the slow and the fast corner
  PASS  clocks       16 of 16 items passed, 303 s
  PASS  constrained  19 of 19 items passed, 307 s
          note: timed by set_max_delay alone, with no port budget: ring_rst_n, rst_n
  PASS  routing      6 of 6 items passed, 378 s
          note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
  PASS  exceptions   3 of 3 items passed, 437 s
  PASS  sdc          21 of 21 items passed, 444 s
          note: the design's flow.sdc names constraints/dm_top.func.sdc, which the main [[mode]] does not list
  PASS  bench        16 of 16 items passed, 476 s
  PASS  power        4 of 4 items passed, 476 s
          note: activity comes from a run without cell delays, so glitch power is left out
          note: each dm_lane counts with the 18.03 mW of its own run
          note: each dm_dematcher counts with the 41.19 mW of its own run
  PASS  macros       11 of 11 items passed, 510 s
          note: fakeram7_64x256 is not placed at this level, so its views were not compared
          note: fakeregfile_64x64 is not placed at this level, so its views were not compared
  PASS  coverage     3 of 3 items passed, 519 s
          note: 7 points in constant functions, or in code that constants switch off, are not counted
  OPEN  ir           0 of 2 items passed, 532 s
          fail drop/VDD: 2.0206 % (at most 1), 14.1 mV at u_dematcher (215.136, 32.204) [open: tool: as dm_top:ir, the check draws the dematcher's whole current at one column at its centre on each of its M6 supply pins (runs/dm_top/ir_cause.rst); B1 changes no partition and no supply]
          fail drop/VSS: 1.9246 % (at most 1), 13.5 mV at u_dematcher (215.136, 31.82) [open: tool: as dm_top:ir, the check draws the dematcher's whole current at one column at its centre on each of its M6 supply pins (runs/dm_top/ir_cause.rst); B1 changes no partition and no supply]
          note: static, with ideal supplies: VDD over its 80 pin shapes on M7; VSS over its 80 pin shapes on M7
  PASS  rtl          7 of 7 items passed, 665 s
          note: compared only with scan_en = 0
          note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3]
          note: not a full proof: 4 of 3912 compare points rest on 20000 random cycles (u_ring_core.core_rdata[30], u_ring_core.core_rdata[31], u_ring_node.response_data[30] and 1 more)
  PASS  gatesim      24 of 24 items passed, 712 s
  PASS  lvs          7 of 7 items passed, 724 s
          note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
          note: traced to their pins, and not checked inside: dm_dematcher, dm_lane
  PASS  mutants      2 of 2 items passed, 2337 s
          note: survivor 90 (control): rtl/dm_lane_index.sv:161: 'full && !boundary' stuck at 0, in the logic of u_lane_xq.u_index.full
          note: survivor 97 (control): rtl/dm_dem_table.sv:51: u_dematcher.u_table.u_request_gate.enable stuck at 1
          note: survivor 98 (control): rtl/dm_top_packer.sv:96: 'fill != 7'd0' stuck at 0 in 'fill != 7'd0 || flush', in the logic of u_packer.packer_busy
          note: survivor 107 (control): rtl/dm_top_registers.sv:111: u_registers.g_counter[1].clear stuck at 0 as the condition of 'counter[index] <= {15'd0, event_pulse[index]};', in the logic of u_registers.counter
  PASS  drc          3 of 3 items passed, 2799 s
          note: the deck ran on 190 of the die's 946 windows; --seed draws others
          note: 88036 markers lie in 17 rules that stock blocks break too, and are not judged
  OPEN  levels       1 of 2 items passed, 0 s
          fail dm_dematcher: build/signoff/dm_dematcher/report.json says OPEN [open: the dematcher's own sign-off run is OPEN (slack, clocks, electrical; runs/dm_dematcher/signoff.txt), so B1's levels check cannot pass]
  PASS  goals        5 of 5 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       20 figures were written to runs/signoff.csv, not compared
  figures: bench_tx_amplitudes_per_clock=12 bench_rx_amplitudes_per_clock=12 bench_tx_latency_clocks=8 bench_rx_latency_clocks=9 bench_workload_start_ns=66864 bench_workload_end_ns=70012 bench_cycles=69778 synth_cells=7923 die_area_um2=92381 core_area_um2=92381 cell_area_um2=1179.1 wire_length_um=1.1129e+05 power_mw=116.48 period_ns=1.015 setup_slack_ns=0.036119 hold_slack_ns=0.007997 timed_endpoints=5407 exceptions=19 excepted_endpoints=354 max_delays_ns=9.015
  SIGNOFF OPEN dm_top_b1 (not signed off): 28 passed; open: ir, levels; not applicable: antenna, rebuilt, faults, record
