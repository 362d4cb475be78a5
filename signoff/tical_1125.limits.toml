# Tomtit-TICAL, 1,125 MHz grade: limits and targets from the specification
kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"

# macro power at 1.125 GHz, the 1 GHz estimates scaled with the clock
[power.macro_mw]
fakeram_256x64 = 3.375
fakeram7_256x32 = 2.25
fakeregfile_64x64 = 2.25

# functional clocks: the sample PLL at 9 GHz divided by eight
[[timing.clock]]
name = ["core_clk", "adc_clk_a", "adc_clk_b"]
modes = ["func"]
period_ns = 0.8889
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["pclk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

# scan shift at 100 MHz
[[timing.clock]]
name = ["core_clk", "adc_clk_a", "adc_clk_b"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["pclk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

# ADC half-banks, timed from the forwarded clock at the pin
[[timing.port]]
name = ["adc_a_data", "adc_a_frame", "adc_b_data", "adc_b_frame"]
modes = ["func"]
input_ns = [0.4, 0.4]
against = "pin"

# acquisition controller
[[timing.port]]
name = ["acq_run"]
modes = ["func"]
input_ns = [0.45, 0.45]

# corrected output to the trigger block
[[timing.port]]
name = ["out_data", "out_valid"]
modes = ["func"]
output_ns = [0.0, 0.5]

# APB
[[timing.port]]
name = ["psel", "penable", "pwrite", "paddr", "pwdata", "prdata", "pready", "pslverr"]
modes = ["func"]
input_ns = [4.5, 4.5]
output_ns = [0.0, 4.5]

# every port, every mode
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# throughput and latency, from the bench's FIGURE lines
[[goal]]
figure = "bench_samples_per_cycle"
min = 8.0

[[goal]]
figure = "bench_max_latency_cycles"
max = 15

# outline: the 1 GHz grade's, so that the grade is a drop-in for the chip floorplan
[[goal]]
figure = "die_area_um2"
max = 20290
