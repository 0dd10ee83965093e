# Crossings and asynchronous inputs

# Bound of every crossing
# One period of clk, the faster clock, in every mode. The receiving side samples a crossing signal
# at most once a core period, so a longer path could be seen a cycle late.
set crossing_bound 7.348

# APB to core
# clk and pclk have no fixed phase. The handshake holds its payload while the toggle passes the
# synchronizers, so a payload path within the bound reaches the capture registers in time.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
# Hold between unrelated clocks has no meaning on a synchronized crossing.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# Core to APB
# The acknowledge toggle, read data and interrupt cross the same way back.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
# Hold between unrelated clocks has no meaning on a synchronized crossing.
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]

# Asynchronous resets
# rst_n and presetn assert at any time and are released through reset synchronizers, or straight
# to the registers under test_mode. Each is timed from its own clock, and the same bound as a
# crossing replaces the setup check, so that the release paths stay short.
set_input_delay {*}$core 0.0 [get_ports rst_n]
set_input_delay {*}$apb 0.0 [get_ports presetn]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports {rst_n presetn}]
# Their release is synchronized in operation, and under test_mode the tester releases them with the
# clocks stopped, so no hold check applies at the port.
set_false_path -hold -from [get_ports {rst_n presetn}]
