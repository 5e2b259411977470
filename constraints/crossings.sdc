# Crossings between the asynchronous clocks

# Every crossing is a two-flop synchronizer or held handshake data. Bound it by one clk_core
# period, with latency left out, and drop its hold check, which has no meaning between these clocks.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_aon]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_aon] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_aon]
set_false_path -hold -from [get_clocks clk_aon] -to [get_clocks clk_core]
