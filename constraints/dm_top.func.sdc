# dm_top functional mode, read by the flow and by sign-off

# clocks
create_clock -name clk -period 1015 [get_ports clk]
create_clock -name ring_clk -period 8000 [get_ports ring_clk]
set_clock_uncertainty -setup 30 [get_clocks {clk ring_clk}]
set_clock_uncertainty -hold 8 [get_clocks {clk ring_clk}]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# scan and test controls
if {[info exists ::env(SIGNOFF_MODE)]} {
  # Sign-off holds scan and the reset bypass off in the functional mode.
  set_case_analysis 0 [get_ports {scan_en test_mode}]
} else {
  # The flow leaves scan_en and test_mode free so that shift paths get hold
  # repair too. Both reach both clock domains and the ring outputs, so the
  # flow bounds them by what the shift budget leaves inside (the 10-ns shift
  # period less 40% outside), and sign-off's shift mode times them against
  # that budget.
  set_max_delay -ignore_clock_latency 6000 -from [get_ports {scan_en test_mode}]
  # static controls, no hold check
  set_false_path -hold -from [get_ports {scan_en test_mode}]
}

# boundary electrical
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Port budgets count from the mean clock arrival at the top's registers.
source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]
set ring_outside [at_mean_arrival ring_clk]

# west edge, TX and RX payload (45% of clk)
set payload_budget [expr {0.45 * 1015}]
set payload_inputs [get_ports {tx_pl_data* tx_pl_valid}]
set payload_outputs [get_ports {tx_pl_ready rx_pl_data* rx_pl_valid}]
set_input_delay {*}$clk_outside -max $payload_budget $payload_inputs
set_input_delay {*}$clk_outside -min 0 $payload_inputs
set_output_delay {*}$clk_outside -max $payload_budget $payload_outputs
set_output_delay {*}$clk_outside -min 0 $payload_outputs

# east edge, TX and RX amplitudes (40% of clk)
set amplitude_budget [expr {0.40 * 1015}]
set amplitude_inputs [get_ports rx_amp_*]
set amplitude_outputs [get_ports tx_amp_*]
set_input_delay {*}$clk_outside -max $amplitude_budget $amplitude_inputs
set_input_delay {*}$clk_outside -min 0 $amplitude_inputs
set_output_delay {*}$clk_outside -max $amplitude_budget $amplitude_outputs
set_output_delay {*}$clk_outside -min 0 $amplitude_outputs

# south edge, register ring (40% of ring_clk)
set ring_budget [expr {0.40 * 8000}]
set_input_delay {*}$ring_outside -max $ring_budget [get_ports ring_in_*]
set_input_delay {*}$ring_outside -min 0 [get_ports ring_in_*]
set_output_delay {*}$ring_outside -max $ring_budget [get_ports ring_out_*]
set_output_delay {*}$ring_outside -min 0 [get_ports ring_out_*]

# south edge, scan chains (10% of the chain's clock)
# Chains 0 to 2 run on clk and chain 3 on ring_clk. They carry no data in
# this mode, so a nominal budget keeps them timed.
set clk_scan_budget [expr {0.10 * 1015}]
set clk_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2]}]
set clk_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2]}]
set_input_delay {*}$clk_outside -max $clk_scan_budget $clk_scan_inputs
set_input_delay {*}$clk_outside -min 0 $clk_scan_inputs
set_output_delay {*}$clk_outside -max $clk_scan_budget $clk_scan_outputs
set_output_delay {*}$clk_outside -min 0 $clk_scan_outputs
set ring_scan_budget [expr {0.10 * 8000}]
set_input_delay {*}$ring_outside -max $ring_scan_budget [get_ports {scan_in[3]}]
set_input_delay {*}$ring_outside -min 0 [get_ports {scan_in[3]}]
set_output_delay {*}$ring_outside -max $ring_scan_budget [get_ports {scan_out[3]}]
set_output_delay {*}$ring_outside -min 0 [get_ports {scan_out[3]}]

# asynchronous resets
# rst_n reaches only its reset synchronizer, whose release is timed from the
# synchronizer's own flops. The bound keeps assertion within one clk period.
set_max_delay -ignore_clock_latency 1015 -from [get_ports rst_n]
# asynchronous assertion, no hold check
set_false_path -hold -from [get_ports rst_n]
# ring_rst_n likewise, within one ring_clk period
set_max_delay -ignore_clock_latency 8000 -from [get_ports ring_rst_n]
# asynchronous assertion, no hold check
set_false_path -hold -from [get_ports ring_rst_n]

# clock-domain crossings in the ring node
# The ring side loads the low half of the write data on the ring_clk edge
# that flips its request toggle, and the operation, address and high half
# before it, and holds them all until the response has gone out. The core
# takes the bus on the clk edge after the toggle leaves its third flop, so
# with toggle and bus both bounded to one clk period the bus has settled at
# least two clk periods before it is taken. The bus bound must stay within
# that margin.
set_max_delay -ignore_clock_latency 1015 \
  -from [get_cells {u_ring_node/request*}] \
  -to [get_cells {u_ring_core/u_request_sync/meta* u_ring_core/access_write* u_ring_core/access_address* u_ring_core/access_wdata*}]
# asynchronous request toggle and held bus, no hold check
set_false_path -hold \
  -from [get_cells {u_ring_node/request*}] \
  -to [get_cells {u_ring_core/u_request_sync/meta* u_ring_core/access_write* u_ring_core/access_address* u_ring_core/access_wdata*}]
# The registered ring reset passes a two-flop synchronizer into the core.
set_max_delay -ignore_clock_latency 1015 -from [get_cells ring_rst*] -to [get_cells u_ring_core/u_reset_sync/meta*]
# asynchronous level, no hold check
set_false_path -hold -from [get_cells ring_rst*] -to [get_cells u_ring_core/u_reset_sync/meta*]
# The core flips its acknowledge once status and read data are stable, and
# the ring side reads them two ring_clk edges after it sees the toggle. One
# clk period bounds both.
set_max_delay -ignore_clock_latency 1015 \
  -from [get_cells {u_ring_core/core_ack* u_ring_core/core_status* u_ring_core/core_rdata*}] \
  -to [get_cells {u_ring_node/u_ack_sync/meta* u_ring_node/response_status* u_ring_node/response_data*}]
# asynchronous acknowledge toggle and held response, no hold check
set_false_path -hold \
  -from [get_cells {u_ring_core/core_ack* u_ring_core/core_status* u_ring_core/core_rdata*}] \
  -to [get_cells {u_ring_node/u_ack_sync/meta* u_ring_node/response_status* u_ring_node/response_data*}]
