# REGISTER PORT CROSSING
# The request level and the held register address, data and write bit go from mgmt_clk to clk through afd_sync
# and its qualified capture. One core period bounds their skew, so the held word is settled when the synchronized
# level is seen, and the clocks have no phase to time against.
set_max_delay 840 -ignore_clock_latency -from [get_clocks mgmt_clk] -to [get_clocks clk]
# Asynchronous clocks give the crossing no hold relation, so only its maximum delay is kept.
set_false_path -hold -from [get_clocks mgmt_clk] -to [get_clocks clk]
# The acknowledge and busy levels and the held read data go back from clk to mgmt_clk the same way, and take the same bound.
set_max_delay 840 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks mgmt_clk]
# No hold relation on the way back either.
set_false_path -hold -from [get_clocks clk] -to [get_clocks mgmt_clk]

# RESET INPUTS
# rst_n is asynchronous at its pin and reaches only the clear pins of the core afd_reset_sync, so its wire is bounded
# like a crossing.
set_max_delay 840 -ignore_clock_latency -from [get_ports rst_n]
# The release is synchronized inside, so rst_n has no hold relation to clk.
set_false_path -hold -from [get_ports rst_n]
# mgmt_rst_n reaches only the clear pins of the management afd_reset_sync and takes the same bound.
set_max_delay 840 -ignore_clock_latency -from [get_ports mgmt_rst_n]
# Its release is synchronized to mgmt_clk inside, so it has no hold relation either.
set_false_path -hold -from [get_ports mgmt_rst_n]
