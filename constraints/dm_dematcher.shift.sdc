# dm_dematcher scan shift mode, read by sign-off

# clk
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The kit's memory views exist at the typical corner only, so the memories
# carry 10% instead of 5%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram7_64x256 */fakeregfile_64x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram7_64x256 */fakeregfile_64x64}]

# boundary electrical
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# interface budgets
# Every port with a delay gets 40% of the shift period on the outside.
# scan_en is one of them and is left free, not held high, so that its
# paths to every SE pin and clock-gate test enable are timed against that
# budget. The functional paths that this opens are timed at the shift
# period too.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set port_share [expr {0.40 * 10000}]

set block_inputs [all_inputs -no_clocks]
set_input_delay {*}$outside -max $port_share $block_inputs
set_input_delay {*}$outside -min 0 $block_inputs

set_output_delay {*}$outside -max $port_share [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
