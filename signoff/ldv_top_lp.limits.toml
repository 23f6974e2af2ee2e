# Iligan-LDV burst processor, release 1.3 (power recovery at 140 MHz), limits of the specification
kind = "block"
kit = "ihp-sg13g2"

# twice the planned 33,000 placed cells
cells = 66000

[limits]
ir_drop_pct = 3.0

# corners
[[corner]]
name = "slow_1p08V_125C"
role = "slow"
rc = "max"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
rc = "nom"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
rc = "min"

# clocks, functional mode
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 7.142
uncertainty_ns = [0.05, 0.21]

[[timing.clock]]
name = "clk_reg"
modes = ["func"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# clocks, scan shift at 25 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# west edge, ADC samples
[[timing.port]]
name = "adc_*"
modes = ["func"]
input_ns = [0.0, 2.9]

# east edge, velocity word, valid and length pulses
[[timing.port]]
name = ["vel_*", "len_*"]
modes = ["func"]
output_ns = [0.0, 3.6]

# north edge, register port on clk_reg
[[timing.port]]
name = "reg_*"
modes = ["func"]
input_ns = [0.0, 18.0]
output_ns = [0.0, 18.0]

# scan ports in functional mode, where they are timed at all
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 2.9]
output_ns = [0.0, 3.6]

# every port in scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 12.0]
output_ns = [0.0, 12.0]

# drivers and loads at every port
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# throughput and latency of the sustained workload
[[goal]]
figure = "bench_samples_per_cycle"
min = 1.0

[[goal]]
figure = "bench_cycles_per_word"
max = 16.0

[[goal]]
figure = "bench_latency_cycles"
max = 42

# outline set at RTL freeze: 2,160 x 1,080 um, twice as wide as tall, at 53%
# starting utilization with the six SRAMs counted
[[goal]]
figure = "die_area_um2"
max = 2332800

# workload power at the typical corner, at most 45 mW (release 1.2: 59.29 mW)
[[goal]]
figure = "power_mw"
max = 45.0
