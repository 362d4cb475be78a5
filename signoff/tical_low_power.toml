# Release 1.5: release 1.2's function with the short-reset repair, placed and routed anew for power at 1 GHz
include = "signoff/tical.limits.toml"
design = "designs/tical_short_reset.json"
patience = 3

[vars]
layout = "build/low_power/flow"

[files]
synth = "$layout/1_synth.v"
odb = "$layout/final.odb"
gds = "$layout/final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/tical_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tical_shift.sdc"]

# Port budgets
# The functional ports keep their budgets while shifting. The ADC clocks then
# come from the tester, so the ADC inputs count from the mean arrival like the
# rest.
[[timing.port]]
name = ["adc_a_data", "adc_a_frame", "adc_b_data", "adc_b_frame"]
modes = ["shift"]
input_ns = [0.4, 0.4]

[[timing.port]]
name = ["acq_run"]
modes = ["shift"]
input_ns = [0.45, 0.45]

[[timing.port]]
name = ["out_data", "out_valid"]
modes = ["shift"]
output_ns = [0.0, 0.5]

[[timing.port]]
name = ["psel", "penable", "pwrite", "paddr", "pwdata", "prdata", "pready", "pslverr"]
modes = ["shift"]
input_ns = [4.5, 4.5]
output_ns = [0.0, 4.5]

[[timing.port]]
name = ["scan_in", "scan_out"]
modes = ["shift"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]

[[timing.port]]
name = ["scan_in", "scan_out"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

# Macros, typical views only
[[macro]]
name = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_256x32"

# Half-bank FIFO write pointers
[[crossing]]
scheme = "synchroniser"
from = ["port_a.write_pointer_gray", "port_b.write_pointer_gray"]
reason = "Gray-coded write pointer, sampled in core_clk by a two-flop synchronizer in R0"

# Register port handshake
[[crossing]]
scheme = "synchroniser"
from = ["apb.pclk_side.request_toggle"]
reason = "request toggle into core_clk"

[[crossing]]
scheme = "synchroniser"
from = ["apb.core_side.answer_toggle", "apb.core_side.core_ready", "apb.core_side.core_standby"]
reason = "answer toggle and the core's ready and standby flags into pclk"

[[crossing]]
scheme = "qualified"
from = ["apb.pclk_side.request_index", "apb.pclk_side.request_write", "apb.pclk_side.request_wdata"]
reason = "written at or before the edge that flips the request toggle and held until the access ends, and copied only once the synchronized request toggle differs from the answer toggle"

[[crossing]]
scheme = "qualified"
from = ["apb.core_side.answer_rdata", "apb.core_side.answer_error", "apb.core_side.answer_standby"]
reason = "written on the edge that flips the answer toggle and held until the next request, and taken only once the synchronized answer toggle equals the request toggle"

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "asynchronous resets, each released through a synchronizer in every domain that it resets"

[[crossing]]
scheme = "other"
from = ["rst_n", "presetn"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers so that the tester owns every reset, and it holds both resets high while it shifts"

# Scan, stitched after placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in", "scan_out", "scan_en"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and chained after global placement"

[power]
workload = "test=workload"
from_ns = "busy_start_ns"
to_ns = "busy_end_ns"

# Hand-off views of release 1.4
[[rebuilt]]
committed = "views/low_power/tical.lef"
built = "build/low_power/views/tical.lef"

[[rebuilt]]
committed = "views/low_power/*.lib"
built = "build/low_power/views/*.lib"

[[rebuilt]]
committed = "views/low_power/*.sdc"
built = "build/low_power/views/*.sdc"

[[rebuilt]]
committed = "views/low_power/tical_clock_trunk.txt"
built = "build/low_power/views/tical_clock_trunk.txt"
