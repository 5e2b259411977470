# Crossings between the asynchronous clocks

# Every crossing is a two-flop synchronizer or held handshake data. Bound it by the grade's crossing
# bound (crossing_bound: 1,000 ps at 960 MHz, one 946.9 ps clk_core period at 1,056 MHz),
# with latency left out, and drop its hold check, which has no meaning between these clocks.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_aon]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk_aon] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_aon]
set_false_path -hold -from [get_clocks clk_aon] -to [get_clocks clk_core]
