# Taranaki-TBUF sign-off limits of the 100 MHz speed grade, from the
# specification
kind = "block"
kit = "ihp-sg13g2"

# Planned size, corrected at the first synthesis, is about 22,200 cells;
# this is the ceiling
cells = 44500

# 2% static drop at 1.25 times peak power is 1.6% at the measured peak workload
[limits]
ir_drop_pct = 1.6

# Grid and pad connections on TopMetal1 and TopMetal2. Signals route on
# Metal1 to Metal5, but the chip's ports are its bond pads on TopMetal2,
# which a top_layer bar counts, so the floorplan check holds the signal
# wires to Metal5.
[routing]
top_supply_layer = "TopMetal2"

# Filled chip
[decks]
density = true

# Corners
[[corner]]
name = "slow_1p08V_125C"
role = "slow"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"

# Crossings and asynchronous reset releases are bounded by one core clock
# period at most
[timing]
max_delay_ns = 10.0

# Core clock, 100 MHz
[[timing.clock]]
name = "clk"
modes = ["func", "bist"]
period_ns = 10.0

# Scan shift at 20 MHz on the core clock pad
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 50.0

# Pixel output clock, forwarded from the core clock
[[timing.clock]]
name = "pix_clk"
modes = ["func", "bist"]
period_ns = 10.0

[[timing.clock]]
name = "pix_clk"
modes = ["shift"]
period_ns = 50.0
optional = true

# Request clock, core clock divided by two
[[timing.clock]]
name = "req_clk"
modes = ["func", "bist"]
period_ns = 20.0

[[timing.clock]]
name = "req_clk"
modes = ["shift"]
period_ns = 100.0
optional = true

# Sensor pixel clock, 80 MHz, asynchronous
[[timing.clock]]
name = "sen_pclk"
period_ns = 12.5

# Register ring clock, 10 MHz, asynchronous
[[timing.clock]]
name = "ring_clk"
period_ns = 100.0

# Uncertainty on every clock: hold 50 ps, setup 0.35 ns
[[timing.clock]]
name = "*"
uncertainty_ns = [0.05, 0.35]

# Sensor inputs, 5.6 ns after sen_pclk at the pins
[[timing.port]]
name = "sen_data*"
modes = ["func", "bist"]
input_ns = [0.0, 5.6]
against = "pin"

[[timing.port]]
name = "sen_fval"
modes = ["func", "bist"]
input_ns = [0.0, 5.6]
against = "pin"

[[timing.port]]
name = "sen_lval"
modes = ["func", "bist"]
input_ns = [0.0, 5.6]
against = "pin"

# Pixel outputs, 4.7 ns before pix_clk at the pins, 10 pF in every mode
[[timing.port]]
name = "pix_*"
load_ff = 10000

[[timing.port]]
name = "pix_data*"
modes = ["func", "bist"]
output_ns = [0.0, 4.7]
against = "pin"

[[timing.port]]
name = "pix_valid"
modes = ["func", "bist"]
output_ns = [0.0, 4.7]
against = "pin"

[[timing.port]]
name = "pix_error"
modes = ["func", "bist"]
output_ns = [0.0, 4.7]
against = "pin"

# Request port on req_clk, input 12.9 ns and ready 10.6 ns, as at 85 MHz:
# the host and the board are the same
[[timing.port]]
name = "req_valid"
modes = ["func", "bist"]
input_ns = [0.0, 12.9]
against = "pin"

[[timing.port]]
name = "req_strip*"
modes = ["func", "bist"]
input_ns = [0.0, 12.9]
against = "pin"

[[timing.port]]
name = "req_tile*"
modes = ["func", "bist"]
input_ns = [0.0, 12.9]
against = "pin"

[[timing.port]]
name = "req_ready"
modes = ["func", "bist"]
output_ns = [0.0, 10.6]
against = "pin"

# Register ring, 40% of ring_clk each way
[[timing.port]]
name = "ring_sdi"
modes = ["func", "bist"]
input_pct = [0.0, 40.0]
against = "pin"

[[timing.port]]
name = "ring_sdo"
modes = ["func", "bist"]
output_pct = [0.0, 40.0]
against = "pin"

# Outline fixed at RTL freeze: 4150 um square die for 52% core utilization
[[goal]]
figure = "die_area_um2"
min = 17222500
max = 17222500

# Accepted request to first pixel out, without contention
[[goal]]
figure = "bench_read_latency_cycles"
max = 20

# One output pixel per core clock during the sustained workload
[[goal]]
figure = "bench_readout_rate_pct"
min = 100

# No sensor pixel lost at full sensor rate during the sustained workload
[[goal]]
figure = "bench_sensor_overflows"
max = 0
