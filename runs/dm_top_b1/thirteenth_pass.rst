dm_top B1 on the thirteenth pass's top
======================================

The thirteenth pass's top was rebuilt from synthesis on the thirteenth
pass's partition views (``runs/dm_top/thirteenth_pass.txt``), and B1 ran on
it with its scripts unchanged, 3 threads (1 h 19 min, 1 h 10 min of it in
the detailed route):

::

  make b1 b1-ports b1-check b1-check-bad THREADS=3
  signoff run signoff/dm_top_b1.toml -j 6 --record

The RX amplitude pins landed where they did on the tenth pass's top, on M5
at the north edge: ``rx_amp_valid`` at x = 422.460 um, ``rx_amp_sof`` at
422.604 um and ``rx_amp_data[i]`` at 422.748 + 0.144 i um. The script
opened 269 cells and 325 nets to repair, routed 59 amplitude nets over
50 um again (89 nets touched, 61 wires taken up), and its router went from
723 markers to 0 in six passes.

Amplitude port slack under B1's budgets (``make b1-ports``, sign-off's
functional mode), the tenth pass's figures again:

========== ================ ================ ================ ================
revision   RX setup (SS)    RX hold (FF)     TX setup (SS)    TX hold (FF)
========== ================ ================ ================ ================
base       +187.4 ps        +7.0 ps          +177.9 ps        +76.3 ps
B1         +101.4 ps        +48.1 ps         +177.4 ps        +74.9 ps
========== ================ ================ ================ ================

The script's own session, which times the flow's constraints with
``test_mode`` free, read TX setup -34.8 ps after its route, on the ``rst_n``
path through the east synchronizer's test-mode bypass to ``tx_amp_data``
under B1's 508 ps output delay. Sign-off holds ``test_mode`` low in its
functional mode and ``rst_n`` high in shift, so neither mode times that
path (``runs/dm_top/resistance_aware.rst``).

Changed instances (``make b1-check``); ``make b1-check-bad`` still rejects
a copy with 2% of the lane's cells moved (398 of 19,938 cells moved by
0.054 um):

::

  level              base  changed  missing   share  limit  result
  dm_top             8776       27        1   0.31%   4.0%  PASS
  dm_lane           19938        0        0   0.00%   1.0%  PASS
  dm_dematcher      47940        0        0   0.00%   1.0%  PASS

``make handoff-collect handoff-b1-collect`` collected the hand-off views of
the base (34 files) and of B1 (36 files) from this pass's databases into
``build/handoff``.

The sign-off run passes 28 checks, frozen (6 of 6), crossings (10 of 10,
on the new reason of the request bus), clocks, DRC and LVS among them,
with setup +44.2 ps at func SS and hold +8.4 ps at FF in func, and is OPEN
on its IR rows (the tool rows) and on the levels check's ``dm_dematcher``
item, whose row covers it. The levels check passes its ``dm_lane`` item on
the lane's views as the lane's own run judged them, and the power check
counts each lane at 18.03 mW and the dematcher at 41.19 mW (116.53 mW in
all; the tenth pass's run had read 44.406 mW). Hold in shift is +0.1 ps at
FF, from ``scan_en`` to ``u_registers/tbl_wdata[3]``'s SE, as on the base
(+1.7 ps there): met, with no margin.

::

  signoff 1.6d: dm_top_b1 (block, asap7); logs in /var/cache/dunoon-build/signoff/dm_top_b1
  PASS  lock         1 of 1 items passed, 0 s
  N/A   rebuilt      no [[rebuilt]] view is listed
  N/A   antenna      the kit has no antenna rules
  PASS  size         2 of 2 items passed, 48 s
          note: cells inside dm_dematcher, dm_lane are not counted
  PASS  structure    6 of 6 items passed, 74 s
  PASS  design       14 of 14 items passed, 78 s
  PASS  frozen       6 of 6 items passed, 88 s
          note: pins: frozen.except allows 26 changes
  PASS  crossings    10 of 10 items passed, 94 s
          note: scan_en is taken as 0, so paths along the scan chains are not searched
          note: scan_in[0] is taken as 0, so paths along the scan chains are not searched
          note: scan_in[1] is taken as 0, so paths along the scan chains are not searched
          note: scan_in[2] is taken as 0, so paths along the scan chains are not searched
          note: scan_in[3] is taken as 0, so paths along the scan chains are not searched
          note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
          note: structure only: Gray coding, pulse widths and the data's stability are left to the bench
  PASS  parasitics   3 of 3 items passed, 129 s
  PASS  electrical   13 of 13 items passed, 130 s
          note: neither Liberty nor the SDC limits fanout
  PASS  slack        33 of 33 items passed, 130 s
          note: timed by the project's Liberty views as given, not flat: dm_lane, dm_dematcher
  PASS  corners      11 of 11 items passed, 132 s
          note: one set of RC rules serves the slow and the fast corner
  PASS  placement    4 of 4 items passed, 184 s
  PASS  routing      6 of 6 items passed, 412 s
          note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
  PASS  equiv        6 of 6 items passed, 676 s
          note: compared only with scan_en = 0
          note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3]
  PASS  grid         7 of 7 items passed, 700 s
  PASS  bench        16 of 16 items passed, 711 s
  PASS  clocks       16 of 16 items passed, 735 s
  PASS  constrained  19 of 19 items passed, 735 s
          note: timed by set_max_delay alone, with no port budget: ring_rst_n, rst_n
  PASS  exceptions   3 of 3 items passed, 735 s
  PASS  sdc          21 of 21 items passed, 735 s
          note: the design's flow.sdc names constraints/dm_top.func.sdc, which the main [[mode]] does not list
  PASS  power        4 of 4 items passed, 1307 s
          note: activity comes from a run without cell delays, so glitch power is left out
          note: each dm_lane counts with the 18.03 mW of its own run
          note: each dm_dematcher counts with the 41.19 mW of its own run
  PASS  macros       11 of 11 items passed, 1310 s
          note: fakeram7_64x256 is not placed at this level, so its views were not compared
          note: fakeregfile_64x64 is not placed at this level, so its views were not compared
  PASS  gatesim      24 of 24 items passed, 1312 s
  PASS  coverage     3 of 3 items passed, 1316 s
          note: 7 points in constant functions, or in code that constants switch off, are not counted
  PASS  rtl          7 of 7 items passed, 1345 s
          note: compared only with scan_en = 0
          note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3]
          note: not a full proof: 4 of 3912 compare points rest on 20000 random cycles (u_ring_core.core_rdata[30], u_ring_core.core_rdata[31], u_ring_node.response_data[30] and 1 more)
  OPEN  ir           0 of 2 items passed, 1426 s
          fail drop/VDD: 2.0206 % (at most 1), 14.1 mV at u_dematcher (215.136, 32.204) [open: tool: as dm_top:ir, the check draws the dematcher's whole current at one column at its centre on each of its M6 supply pins (runs/dm_top/ir_cause.rst); B1 changes no partition and no supply]
          fail drop/VSS: 1.9246 % (at most 1), 13.5 mV at u_dematcher (215.136, 31.82) [open: tool: as dm_top:ir, the check draws the dematcher's whole current at one column at its centre on each of its M6 supply pins (runs/dm_top/ir_cause.rst); B1 changes no partition and no supply]
          note: static, with ideal supplies: VDD over its 80 pin shapes on M7; VSS over its 80 pin shapes on M7
  PASS  lvs          7 of 7 items passed, 1856 s
          note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
          note: traced to their pins, and not checked inside: dm_dematcher, dm_lane
  PASS  mutants      2 of 2 items passed, 2591 s
          note: all: set aside by rule, without proof, and redrawn: 14. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
          note: survivor 90 (control): rtl/dm_lane_index.sv:161: 'full && !boundary' stuck at 0, in the logic of u_lane_xq.u_index.full
          note: survivor 97 (control): rtl/dm_dem_table.sv:51: u_dematcher.u_table.u_request_gate.enable stuck at 1
          note: survivor 98 (control): rtl/dm_top_packer.sv:96: 'fill != 7'd0' stuck at 0 in 'fill != 7'd0 || flush', in the logic of u_packer.packer_busy
          note: survivor 107 (control): rtl/dm_top_registers.sv:111: u_registers.g_counter[1].clear stuck at 0 as the condition of 'counter[index] <= {15'd0, event_pulse[index]};', in the logic of u_registers.counter
  PASS  drc          3 of 3 items passed, 5492 s
          note: the deck ran on 190 of the die's 946 windows; --seed draws others
          note: 89216 markers lie in 17 rules that stock blocks break too, and are not judged
  OPEN  levels       1 of 2 items passed, 0 s
          fail dm_dematcher: build/signoff/dm_dematcher/report.json says OPEN [open: the dematcher's own sign-off run is OPEN (slack, clocks, electrical; runs/dm_dematcher/thirteenth_pass.txt), so B1's levels check cannot pass its dm_dematcher item]
  PASS  goals        5 of 5 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       20 figures were written to runs/signoff.csv, not compared
  figures: bench_tx_amplitudes_per_clock=12 bench_rx_amplitudes_per_clock=12 bench_tx_latency_clocks=8 bench_rx_latency_clocks=9 bench_workload_start_ns=66864 bench_workload_end_ns=70012 bench_cycles=69778 synth_cells=7923 die_area_um2=92381 core_area_um2=92381 cell_area_um2=1179.4 wire_length_um=1.115e+05 power_mw=116.53 period_ns=1.015 setup_slack_ns=0.044213 hold_slack_ns=0.000127 timed_endpoints=6458 exceptions=20 excepted_endpoints=1490 max_delays_ns=9.015
  SIGNOFF OPEN dm_top_b1 (not signed off): 28 passed; open: ir, levels; not applicable: antenna, rebuilt, faults, record

Slack items of the run (build/signoff/dm_top_b1/report.json):

::

  setup/func/SS 0.044213 ns (at least 0), u_unpacker/word_taken$_SDFF_PP0_/QN to u_unpacker/ready$_SDFF_PP0_/D
  recovery/func/SS 0.67822 ns (at least 0), rst_n to u_east_reset_sync/hold_n$_DFF_PN0_/RESETN
  output_setup/func/SS 0.17733 ns (at least 0), u_amp_ports/tx_data[2]$_SDFF_PN0_/QN to tx_amp_data[2]
  hold/func/SS 0.031051 ns (at least 0), u_core_reset_sync/meta_n$_DFF_PN0_/QN to u_core_reset_sync/hold_n$_DFF_PN0_/D
  output_hold/func/SS 0.11918 ns (at least 0), u_packer/word_data[5]$_SDFF_PN0_/QN to rx_pl_data[5]
  pulse_width/func/SS 0.41788 ns (at least 0), u_registers/lane_tbl_req[1]$_SDFF_PP0_/CLK
  setup/func/TT 0.20312 ns (at least 0), rx_amp_data[18] to u_amp_ports/rx_data[18]$_DFF_P_/D
  recovery/func/TT 0.75631 ns (at least 0), rst_n to u_east_reset_sync/hold_n$_DFF_PN0_/RESETN
  output_setup/func/TT 0.26734 ns (at least 0), u_amp_ports/tx_data[2]$_SDFF_PN0_/QN to tx_amp_data[2]
  hold/func/TT 0.016997 ns (at least 0), u_ring_node/request_wdata[8]$_DFFE_PP_/QN to u_ring_node/request_wdata[19]$_DFFE_PP_/SI
  output_hold/func/TT 0.078123 ns (at least 0), u_packer/word_data[5]$_SDFF_PN0_/QN to rx_pl_data[5]
  pulse_width/func/TT 0.43743 ns (at least 0), u_registers/lane_tbl_req[1]$_SDFF_PP0_/CLK
  setup/func/FF 0.25913 ns (at least 0), rx_amp_data[18] to u_amp_ports/rx_data[18]$_DFF_P_/D
  recovery/func/FF 0.79808 ns (at least 0), rst_n to u_east_reset_sync/hold_n$_DFF_PN0_/RESETN
  output_setup/func/FF 0.3147 ns (at least 0), u_amp_ports/tx_data[17]$_SDFF_PN0_/QN to tx_amp_data[17]
  hold/func/FF 0.008359 ns (at least 0), u_ring_core/access_address[3]$_DFFE_PP_/QN to u_registers/tbl_entry[3]$_DFFE_PP_/D
  output_hold/func/FF 0.054898 ns (at least 0), u_packer/word_data[5]$_SDFF_PN0_/QN to rx_pl_data[5]
  pulse_width/func/FF 0.44367 ns (at least 0), u_registers/lane_tbl_req[1]$_SDFF_PP0_/CLK
  setup/shift/SS 0.82714 ns (at least 0), u_ring_core/core_status[0]$_SDFFCE_PP0P_/QN to u_ring_node/response_status[0]$_DFFE_PP_/D
  output_setup/shift/SS 1.2577 ns (at least 0), test_mode to tx_amp_data[18]
  hold/shift/SS 0.008302 ns (at least 0), scan_en to u_registers/tbl_wdata[3]$_DFFE_PP_/SE
  output_hold/shift/SS 0.11918 ns (at least 0), u_packer/word_data[5]$_SDFF_PN0_/QN to rx_pl_data[5]
  pulse_width/shift/SS 4.9104 ns (at least 0), u_registers/lane_tbl_req[1]$_SDFF_PP0_/CLK
  setup/shift/TT 0.88826 ns (at least 0), u_ring_node/request_wdata[22]$_DFFE_PP_/QN to u_ring_core/access_wdata[22]$_DFFE_PP_/D
  output_setup/shift/TT 1.4626 ns (at least 0), test_mode to ring_out_data[0]
  hold/shift/TT 0.005237 ns (at least 0), scan_en to u_registers/tbl_wdata[3]$_DFFE_PP_/SE
  output_hold/shift/TT 0.078123 ns (at least 0), u_packer/word_data[5]$_SDFF_PN0_/QN to rx_pl_data[5]
  pulse_width/shift/TT 4.9299 ns (at least 0), u_registers/lane_tbl_req[1]$_SDFF_PP0_/CLK
  setup/shift/FF 0.91998 ns (at least 0), u_ring_node/request_wdata[22]$_DFFE_PP_/QN to u_ring_core/access_wdata[22]$_DFFE_PP_/D
  output_setup/shift/FF 1.562 ns (at least 0), test_mode to ring_out_data[2]
  hold/shift/FF 0.000127 ns (at least 0), scan_en to u_registers/tbl_wdata[3]$_DFFE_PP_/SE
  output_hold/shift/FF 0.054898 ns (at least 0), u_packer/word_data[5]$_SDFF_PN0_/QN to rx_pl_data[5]
  pulse_width/shift/FF 4.9362 ns (at least 0), u_registers/lane_tbl_req[1]$_SDFF_PP0_/CLK
