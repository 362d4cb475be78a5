# Release 1.3: the 1,125 MHz speed grade of release 1.2
include = "signoff/tical_1125.limits.toml"
# The bench runs at 10 fs (designs/tical_1125.json): the half period of
# 444.45 ps falls between picoseconds, and at 1 ps the bench's clock drifts
# from its own cycle counts.
design = "designs/tical_1125.json"
patience = 3

[vars]
layout = "build/grade_1125/flow"

[files]
synth = "$layout/1_synth.v"
odb = "$layout/final.odb"
gds = "$layout/final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/tical_1125_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tical_1125_shift.sdc"]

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

# Hand-off views of the grade
[[rebuilt]]
committed = "views/tical_1125/tical.lef"
built = "build/grade_1125/views/tical.lef"

[[rebuilt]]
committed = "views/tical_1125/*.lib"
built = "build/grade_1125/views/*.lib"

[[rebuilt]]
committed = "views/tical_1125/*.sdc"
built = "build/grade_1125/views/*.sdc"

[[rebuilt]]
committed = "views/tical_1125/tical_clock_trunk.txt"
built = "build/grade_1125/views/tical_clock_trunk.txt"
