# Tomtit-TICAL 1,125 MHz grade, scan shift mode (ps, fF)

# Clocks
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name adc_clk_a -period 10000 [get_ports adc_clk_a]
create_clock -name adc_clk_b -period 10000 [get_ports adc_clk_b]
create_clock -name pclk -period 10000 [get_ports pclk]

set_clock_uncertainty -setup 30 [get_clocks {core_clk adc_clk_a adc_clk_b}]
set_clock_uncertainty -setup 300 [get_clocks pclk]
set_clock_uncertainty -hold 8 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Test pins
# Held high while shifting, so every region gate is open and the resets come
# straight from their pins.
set_case_analysis 1 [get_ports test_mode]
# Held high while shifting, so every scan flop takes its SI input.
set_case_analysis 1 [get_ports scan_en]

# Drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The macros come with a typical view only, so they get twice the derate.
set macros [get_lib_cells {*/fakeregfile_64x64 */fakeram_256x64 */fakeram7_256x32}]
set_timing_derate -early -cell_delay 0.90 $macros
set_timing_derate -late -cell_delay 1.10 $macros

# Mean clock arrivals
source /opt/signoff/sdc.tcl
foreach clock {core_clk adc_clk_a adc_clk_b pclk} {
    set mean($clock) [at_mean_arrival $clock]
}

# ADC half-banks
# While shifting, the ADC clocks come from the tester like the others, so the
# functional budget counts from the mean arrival here.
set_input_delay {*}$mean(adc_clk_a) 400 [get_ports {adc_a_data adc_a_frame}]
set_input_delay {*}$mean(adc_clk_b) 400 [get_ports {adc_b_data adc_b_frame}]

# Acquisition controller
set_input_delay {*}$mean(core_clk) 450 [get_ports acq_run]

# Corrected output
set_output_delay {*}$mean(core_clk) -max 500 [get_ports {out_data out_valid}]
set_output_delay {*}$mean(core_clk) -min 0 [get_ports {out_data out_valid}]

# APB
set_input_delay {*}$mean(pclk) 4500 [get_ports {psel penable pwrite paddr pwdata}]
set_output_delay {*}$mean(pclk) -max 4500 [get_ports {prdata pready pslverr}]
set_output_delay {*}$mean(pclk) -min 0 [get_ports {prdata pready pslverr}]

# Scan ports
# Chains 0, 1 and 2 hold the adc_clk_a, adc_clk_b and pclk flops, and every
# other chain holds core_clk flops. The chip gets 8 ns of each shift cycle
# outside the block, and the block keeps 2 ns for its own end of a chain.
set chain_clocks {adc_clk_a adc_clk_b pclk}
set chains [llength [get_ports scan_in*]]
for {set chain 0} {$chain < $chains} {incr chain} {
    set clock [expr {$chain < 3 ? [lindex $chain_clocks $chain] : "core_clk"}]
    set_input_delay {*}$mean($clock) -max 8000 [get_ports "scan_in\[$chain\]"]
    set_input_delay {*}$mean($clock) -min 0 [get_ports "scan_in\[$chain\]"]
    set_output_delay {*}$mean($clock) -max 8000 [get_ports "scan_out\[$chain\]"]
    set_output_delay {*}$mean($clock) -min 0 [get_ports "scan_out\[$chain\]"]
}

# Resets
# With the synchronizers bypassed, rst_n and presetn reach the reset logic of
# every register directly. The tester holds them high while it shifts, so
# their paths are bounded, not timed, with the functional mode's bound of two
# core cycles.
set_max_delay -ignore_clock_latency 1777.8 -from [get_ports {rst_n presetn}]
# A reset only changes between shift bursts, so it has no hold to meet.
set_false_path -hold -from [get_ports {rst_n presetn}]

# ADC clocks to core_clk
# Only the Gray write pointers cross, into two-flop synchronizers. Bounding
# them well inside one write period keeps the bits of a pointer close enough
# that the synchronizer never sees more than one step at a time. The
# functional mode's bound is kept while shifting.
foreach clock {adc_clk_a adc_clk_b} {
    set_max_delay -ignore_clock_latency 710 -from [get_clocks $clock] -to [get_clocks core_clk]
    set_false_path -hold -from [get_clocks $clock] -to [get_clocks core_clk]
}

# pclk and core_clk
# The request and answer toggles cross through two-flop synchronizers, and the
# index, data and answer that they qualify stay held until the toggle has
# passed both stages, at least two cycles of the receiving clock. One
# functional core period (888.9 ps) bounds both.
set_max_delay -ignore_clock_latency 888.9 -from [get_clocks pclk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks core_clk]
# The answer, its toggle and the core's ready and standby flags into pclk.
set_max_delay -ignore_clock_latency 888.9 -from [get_clocks core_clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks pclk]
