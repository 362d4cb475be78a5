# Tomtit-TICAL: limits and targets from the specification
kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"

[power.macro_mw]
fakeram_256x64 = 3.0
fakeram7_256x32 = 2.0
fakeregfile_64x64 = 2.0

# functional clocks
[[timing.clock]]
name = ["core_clk", "adc_clk_a", "adc_clk_b"]
modes = ["func"]
period_ns = 1.0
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

# outline, fixed at RTL freeze: the 2:1 rectangle that 48% starting utilization
# gives for the frozen netlist (die 200.34 x 101.25 um)
[[goal]]
figure = "die_area_um2"
max = 20290
