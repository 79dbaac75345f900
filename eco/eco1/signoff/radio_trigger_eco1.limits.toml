# radio_trigger ECO 1 sign-off limits, the same as the frozen design's, from the specification

kind = "block"
kit = "ihp-sg13g2"

# Planned size is about 31,000 cells; the ceiling is twice that.
cells = 62000

[limits]
# Static drop of 2% per rail at 1.25 times the workload's power.
ir_drop_pct = 1.6

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal2"

[timing]
# Crossings and asynchronous inputs are bounded by one sample period.
max_delay_ns = 8.333

# Functional and MBIST clocks
[[timing.clock]]
name = "sample_clk"
modes = ["func", "mbist"]
period_ns = 8.333
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "apb_clk"
modes = ["func", "mbist"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.25]

# Scan shift runs every clock at 20 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.25]

# ADC inputs, west edge
[[timing.port]]
name = "adc_*"
modes = ["func", "mbist"]
input_ns = [0.0, 3.3]
driver = "sg13g2_buf_4"
load_ff = 10

# Trigger, east edge
[[timing.port]]
name = "trig_out"
modes = ["func", "mbist"]
output_ns = [0.0, 4.2]
driver = "sg13g2_buf_4"
load_ff = 20

# Readout, east edge
[[timing.port]]
name = "readout_*"
modes = ["func", "mbist"]
input_ns = [0.0, 3.7]
output_ns = [0.0, 3.7]
driver = "sg13g2_buf_4"
load_ff = 20

# APB, north edge
[[timing.port]]
name = "apb_*"
modes = ["func", "mbist"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]
driver = "sg13g2_buf_4"
load_ff = 10

# Scan ports in shift
[[timing.port]]
name = "test_scan_*"
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]
driver = "sg13g2_buf_4"
load_ff = 10

# Sustained readout of events carrying traces, at one word per clock
[[goal]]
figure = "bench_event_clocks"
max = 2060

# Outline fixed at RTL freeze: 1.5:1 core at 56% starting utilization
[[goal]]
figure = "die_area_um2"
min = 2770000
max = 2771300

[[goal]]
figure = "core_aspect"
value = "core_width_um / core_height_um"
min = 1.485
max = 1.515
