# Release 1.2: the over-range ECO on the release 1.1 database
include = "signoff/tical.limits.toml"
design = "designs/tical_over_range.json"
patience = 3

[vars]
layout = "build/eco/over_range/flow"

[files]
synth = "build/eco/over_range/synth/1_synth.v"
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

# The ECO against the release 1.1 database
# The exceptions are written by make eco-write-except from the insertion
# stage's cell list, and make eco-frozen-except checks them against it.
[frozen]
start = "build/flow/final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
layers = ["M7"]
except = [
  # start cells that only the replaced cones used: 99
  "apb.core_side._1452_",
  "apb.core_side._1454_",
  "apb.core_side._1455_",
  "apb.core_side._1456_",
  "apb.core_side._1458_",
  "apb.core_side._1459_",
  "apb.core_side._1460_",
  "apb.core_side._1462_",
  "apb.core_side._1463_",
  "apb.core_side._1464_",
  "apb.core_side._1466_",
  "apb.core_side._1467_",
  "apb.pclk_side._386_",
  "apb.pclk_side._393_",
  "apb.pclk_side._397_",
  "apb.pclk_side._399_",
  "apb.pclk_side._400_",
  "apb.pclk_side._401_",
  "apb.pclk_side._402_",
  "apb.pclk_side._404_",
  "apb.pclk_side._405_",
  "apb.pclk_side._406_",
  "apb.pclk_side._407_",
  "apb.pclk_side._409_",
  "apb.pclk_side._410_",
  "apb.pclk_side._411_",
  "apb.pclk_side._412_",
  "apb.pclk_side._413_",
  "apb.pclk_side._415_",
  "apb.pclk_side._416_",
  "apb.pclk_side._417_",
  "apb.pclk_side._418_",
  "apb.pclk_side._419_",
  "apb.pclk_side._420_",
  "apb.pclk_side._421_",
  "apb.pclk_side._422_",
  "apb.pclk_side._423_",
  "apb.pclk_side._424_",
  "apb.pclk_side._425_",
  "apb.pclk_side._429_",
  "apb.pclk_side._431_",
  "apb.pclk_side._433_",
  "apb.pclk_side._434_",
  "apb.pclk_side._435_",
  "apb.pclk_side._441_",
  "apb.pclk_side._443_",
  "apb.pclk_side._445_",
  "apb.pclk_side._447_",
  "apb.pclk_side._448_",
  "apb.pclk_side._449_",
  "apb.pclk_side._450_",
  "apb.pclk_side._451_",
  "apb.pclk_side._452_",
  "apb.pclk_side._453_",
  "apb.pclk_side._455_",
  "apb.pclk_side._457_",
  "apb.pclk_side._458_",
  "apb.pclk_side._459_",
  "apb.pclk_side._461_",
  "apb.pclk_side._462_",
  "apb.pclk_side._464_",
  "apb.pclk_side._466_",
  "apb.pclk_side._468_",
  "apb.pclk_side._470_",
  "apb.pclk_side._474_",
  "apb.pclk_side._476_",
  "apb.pclk_side._478_",
  "apb.pclk_side._480_",
  "apb.pclk_side._482_",
  "apb.pclk_side._483_",
  "apb.pclk_side._484_",
  "apb.pclk_side._486_",
  "apb.pclk_side._488_",
  "apb.pclk_side._490_",
  "apb.pclk_side._492_",
  "apb.pclk_side._494_",
  "apb.pclk_side._496_",
  "apb.pclk_side._497_",
  "apb.pclk_side._498_",
  "apb.pclk_side._499_",
  "apb.pclk_side._576_",
  "apb.pclk_side._578_",
  "apb.pclk_side._579_",
  "apb.pclk_side._580_",
  "apb.pclk_side._581_",
  "apb.pclk_side._582_",
  "apb.pclk_side._585_",
  "apb.pclk_side._586_",
  "apb.pclk_side._587_",
  "apb.pclk_side._588_",
  "apb.pclk_side._589_",
  "apb.pclk_side._600_",
  "apb.pclk_side._605_",
  "apb.pclk_side._606_",
  "apb.pclk_side._607_",
  "apb.pclk_side._608_",
  "apb.pclk_side._609_",
  "apb.pclk_side._610_",
  "apb.pclk_side.place1993",
  # new flops, new sinks of the clock tree: 4
  "apb.core_side.out_over_range$_SDFF_PP0_",
  "apb.core_side.trim_over_range$_SDFF_PP0_",
  "ctrl.out_full_scale$_DFF_P_",
  "trim.full_scale$_SDFF_PP0_",
]
reason = "each removed start cell fed only cones that the patch replaced: 87 in the pclk side, whose read data, pready, pslverr and state follow the COMMAND check and ID, 12 in the core's read data of STATUS bits 7:6, and the input buffers of paddr bits 1:0 and 11:6, which only those cones read; each new flop joins a leaf net of its region tree as a new sink"

# Targets of the ECO
# The start database has 48,068 signal nets (the NETS section of its DEF),
# so 2% is 961. Fill is not counted among the cells added.
[[goal]]
figure = "cells_added"
max = 400

[[goal]]
figure = "nets_rerouted"
max = 961

[[goal]]
figure = "cells_moved"
max = 0

# Hand-off views of release 1.2
[[rebuilt]]
committed = "views/over_range/tical.lef"
built = "build/eco/over_range/views/tical.lef"

[[rebuilt]]
committed = "views/over_range/*.lib"
built = "build/eco/over_range/views/*.lib"

[[rebuilt]]
committed = "views/over_range/*.sdc"
built = "build/eco/over_range/views/*.sdc"

[[rebuilt]]
committed = "views/over_range/tical_clock_trunk.txt"
built = "build/eco/over_range/views/tical_clock_trunk.txt"
