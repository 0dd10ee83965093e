# Saluda-SCE sign-off limits, compact outline
kind = "block"
kit = "ihp-sg13g2"

# twice the planned 32,000 cells
cells = 64000

[limits]
# 2% of the 1.2 V rail at 1.25 times the peak workload's power. Static drop is
# proportional to current, so the bar at the peak workload itself is 2 / 1.25.
ir_drop_pct = 1.6

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[power]
# the peak workload, not the nominal one, sets the power for the grid
workload = "test=peak"

# core clock, 136.08 MHz
[[timing.clock]]
name = "clk"
modes = ["func", "mbist"]
period_ns = 7.348
uncertainty_ns = [0.05, 0.22]

# APB clock, 50 MHz
[[timing.clock]]
name = "pclk"
modes = ["func", "mbist"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.22]

# scan shift, 25 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.22]

# samples from the front end
[[timing.port]]
name = "smp_*"
modes = ["func", "mbist"]
input_ns = [0.0, 2.6]

# tap link to the equalizer
[[timing.port]]
name = "tap_*"
modes = ["func", "mbist"]
input_ns = [0.0, 3.3]
output_ns = [0.0, 3.3]

# soft-decision bus from the equalizer
[[timing.port]]
name = "sd_in"
modes = ["func", "mbist"]
input_ns = [0.0, 4.0]

# soft-decision bus to the decoder
[[timing.port]]
name = "sd_out"
modes = ["func", "mbist"]
output_ns = [0.0, 3.7]

# APB
[[timing.port]]
name = "apb_*"
modes = ["func", "mbist"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]

[[timing.port]]
name = "irq"
modes = ["func", "mbist"]
output_ns = [0.0, 8.0]

# drivers and loads at every port
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 20

# estimate out within 6,000 cycles of the window's last sample
[[goal]]
figure = "bench_max_estimate_latency_cycles"
max = 6000

# compact outline: 1.5:1, at most 80% of the full outline's 3,293,419 um2
[[goal]]
figure = "die_area_um2"
max = 2634735

# peak workload's window, as on the full outline
[[goal]]
figure = "power_mw"
max = 101.8
