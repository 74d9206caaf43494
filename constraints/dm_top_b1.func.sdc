# dm_top revision B1 functional mode, read by the B1 script and by sign-off

source [file join [file dirname [info script]] dm_top.func.sdc]

# B1 amplitude budgets
# They replace the base's 40% on the maximum side only, so the hold budgets
# stay at 0. Both are rounded up to the picosecond.

# north edge, RX amplitudes in (52% of clk)
set_input_delay {*}$clk_outside -max 528 [get_ports rx_amp_*]

# east edge, TX amplitudes out (50% of clk)
set_output_delay {*}$clk_outside -max 508 [get_ports tx_amp_*]
