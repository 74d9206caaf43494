# dm_top scan shift mode, read by sign-off

# clocks
# The tester drives clk and ring_clk from their own pins at 100 MHz, and the
# two chains of each clock never meet, so the clocks stay unrelated here too.
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 30 [get_clocks {clk ring_clk}]
set_clock_uncertainty -hold 8 [get_clocks {clk ring_clk}]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# scan and test controls
# The tester holds scan_en and test_mode high through shift. Both are left
# free here and get the shift budget below, so that their paths to the SE
# pins, the clock gates' test enables and the reset bypass are timed.
# The tester holds both resets high through shift too. They reach only the
# reset synchronizers, the reset registers' functional D inputs and the
# gates on the handshake outputs, and no chain passes through any of them.
set_case_analysis 1 [get_ports {rst_n ring_rst_n}]

# boundary electrical
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Port budgets count from the mean clock arrival at the top's registers.
source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]
set ring_outside [at_mean_arrival ring_clk]
set shift_budget [expr {0.40 * 10000}]

# clk ports: payload, amplitudes and chains 0 to 2
set clk_inputs [get_ports {tx_pl_data* tx_pl_valid rx_amp_* scan_in[0] scan_in[1] scan_in[2]}]
set clk_outputs [get_ports {tx_pl_ready rx_pl_data* rx_pl_valid tx_amp_* scan_out[0] scan_out[1] scan_out[2]}]
set_input_delay {*}$clk_outside -max $shift_budget $clk_inputs
set_input_delay {*}$clk_outside -min 0 $clk_inputs
set_output_delay {*}$clk_outside -max $shift_budget $clk_outputs
set_output_delay {*}$clk_outside -min 0 $clk_outputs

# ring_clk ports: ring and chain 3
set ring_inputs [get_ports {ring_in_* scan_in[3]}]
set ring_outputs [get_ports {ring_out_* scan_out[3]}]
set_input_delay {*}$ring_outside -max $shift_budget $ring_inputs
set_input_delay {*}$ring_outside -min 0 $ring_inputs
set_output_delay {*}$ring_outside -max $shift_budget $ring_outputs
set_output_delay {*}$ring_outside -min 0 $ring_outputs

# scan_en and test_mode reach the registers of both clocks
set test_inputs [get_ports {scan_en test_mode}]
set_input_delay {*}$clk_outside -max $shift_budget $test_inputs
set_input_delay {*}$clk_outside -min 0 $test_inputs
set_input_delay {*}$ring_outside -max $shift_budget -add_delay $test_inputs
set_input_delay {*}$ring_outside -min 0 -add_delay $test_inputs
# Hold: each clock's registers and outputs are checked against that
# clock's window of the two pins only. The shift clocks are unrelated, so a
# change in the window of one clock is no event of the other's registers:
# without these two, a change 0 ps after ring_clk's mean register arrival
# (about 110 ps at SS) is taken to race clk registers that are clocked about
# 390 ps later. Setup stays timed against both windows.
set_false_path -hold -from [get_clocks ring_clk] -through $test_inputs -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -through $test_inputs -to [get_clocks ring_clk]

# clock-domain crossings in the ring node
# The same toggle handshake and held buses as in the functional mode, with
# the same bounds, because the clocks stay unrelated.
set_max_delay -ignore_clock_latency 1015 \
  -from [get_cells {u_ring_node/request*}] \
  -to [get_cells {u_ring_core/u_request_sync/meta* u_ring_core/access_write* u_ring_core/access_address* u_ring_core/access_wdata*}]
# asynchronous request toggle and held bus, no hold check
set_false_path -hold \
  -from [get_cells {u_ring_node/request*}] \
  -to [get_cells {u_ring_core/u_request_sync/meta* u_ring_core/access_write* u_ring_core/access_address* u_ring_core/access_wdata*}]
# registered ring reset into its two-flop synchronizer
set_max_delay -ignore_clock_latency 1015 -from [get_cells ring_rst*] -to [get_cells u_ring_core/u_reset_sync/meta*]
# asynchronous level, no hold check
set_false_path -hold -from [get_cells ring_rst*] -to [get_cells u_ring_core/u_reset_sync/meta*]
# acknowledge toggle and held response
set_max_delay -ignore_clock_latency 1015 \
  -from [get_cells {u_ring_core/core_ack* u_ring_core/core_status* u_ring_core/core_rdata*}] \
  -to [get_cells {u_ring_node/u_ack_sync/meta* u_ring_node/response_status* u_ring_node/response_data*}]
# asynchronous acknowledge toggle and held response, no hold check
set_false_path -hold \
  -from [get_cells {u_ring_core/core_ack* u_ring_core/core_status* u_ring_core/core_rdata*}] \
  -to [get_cells {u_ring_node/u_ack_sync/meta* u_ring_node/response_status* u_ring_node/response_data*}]
