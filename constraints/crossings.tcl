# Crossings and asynchronous inputs

# Bound of every crossing
# One period of clk, the faster clock, in every mode. The receiving side samples a crossing signal
# at most once a core period, so a longer path could be seen a cycle late. In shift the bound is the
# tester's period, because the resets that the tester drives there also reach the other domain's
# synchronizer.
set crossing_bound $core_period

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
if {$scan_shift} {
    # In shift the tester drives rst_n and presetn with its own clocks, straight to the registers through
    # the synchronizer bypass, so each is an ordinary input with the shift budget of its clock.
    constrain_inputs $core [budget 0.0 $core_period] [get_ports rst_n]
    constrain_inputs $apb [budget 0.0 $apb_period] [get_ports presetn]
} else {
    # rst_n and presetn assert at any time and are released through the reset synchronizers. Each is
    # timed from its own clock, and the same bound as a crossing replaces the setup check, so that the
    # release paths stay short.
    set_input_delay {*}$core 0.0 [get_ports rst_n]
    set_input_delay {*}$apb 0.0 [get_ports presetn]
    set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports {rst_n presetn}]
    # Their release is synchronized, so no hold check applies at the port.
    set_false_path -hold -from [get_ports {rst_n presetn}]
}
