# Tomtit-TICAL

Tomtit-TICAL corrects the time-interleave mismatch of one channel of an 8 GS/s, 12-bit digitizer.
Two ADC half-banks arrive on their own forwarded clocks and are aligned into `core_clk` through
two-clock FIFOs. Each lane's offset and gain are trimmed, a polyphase matrix removes the sampling
skew between lanes, and one corrected vector of eight samples leaves the block every core cycle.
A coefficient store with 24 calibration sets, a 512-vector capture buffer and an APB3 port serve
the chip firmware. The block is built flat as `tical` in ASAP7 at 1.0 GHz, with about 50,000
placed instances and nine SRAM macros.

![Placed tical, run pl3](runs/img/placed.png)

The block is **not signed off**. The design is placed at full size on its floorplan, and a first
clock tree has been built on a placement of the same RTL (run cts1). Routing, GDS, the hand-off
views and the full sign-off run are still to come.

## Targets

Figures are from the runs named: pl3 on the RTL of commit `4a8188f`, cts1 on a placement of the
same RTL built just before that commit, and the bench on the RTL of this commit. The run records
are in `runs/`. Figures from cts1 use placement parasitics and are estimates.

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Throughput | 8 samples per cycle | 8.000 | bench `workload` |
| ADC input to corrected output | at most 15 core cycles | at most 14 over every bench run (12 to 13 at `READ_OFFSET` 0) | bench, every run |
| Setup at SS, `func` | slack at least 0 | +70 ps with ideal clocks, TNS 0 | pl3 (placement) |
| Hold at SS and FF | slack at least 0 | +30.6 ps SS, +14.7 ps FF after the tree, placement parasitics (estimate) | cts1 |
| `core_clk` insertion and skew | at most 350 ps and 80 ps | 314.6 ps and 41.0 ps, placement parasitics (estimate) | cts1 |
| ADC clock insertion and skew | at most 350 ps and 80 ps | 81.1 / 84.1 ps and 5.6 / 5.8 ps (estimate) | cts1 |
| Region gates from the `core_clk` pin | at most 120 ps | 31 to 95 ps (estimate) | cts1 |
| Idle standard-cell power | at most 15% of full load | not measured (no routed netlist yet) | |
| SLVT share | at most 25% of instances | 0% (LVT 36%) | pl3 (placement) |
| Static IR drop | at most 3% per rail | not measured | |
| Sign-off, both modes | SIGNOFF PASS | lock, design, bench, coverage and mutants pass; `--early` passes | CI |

## Status

Closed:
- Specification (`doc/interface.rst`), plan (`doc/plan.rst`) and the review table
  (`doc/design_review.rst`).
- Full RTL with `TAPS` 3 from the first synthesis count, the Python reference model
  (`model/`), and the ten-run Verilator bench (`tb/`), which passes with coverage and mutants.
- Constraints for `func` and `shift`, and the flow through detailed placement on the designed
  floorplan, with placed slow-corner timing met.

Open:
- The clock tree stage has run once outside `make` (cts1). Routing, ECO, fill, GDS and the
  hand-off views (GDS, LEF, Liberty, netlist, SPEF, SDC) are not built by `make` yet.
- The full `signoff run` in both modes has not been run, and `signoff/pending` does not exist
  yet.
- Our own clock report, idle-power ratio and IR figures need the routed database.
- RTL freeze has not been declared.

## Building and testing

The project needs the installed `signoff` command (sign-off is its verdict), OpenROAD,
OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with its slang front end, Verilator, Icarus Verilog,
Python 3 with docutils, and the ASAP7 kit in `$FLOW_HOME/platforms/asap7`. Build output goes to
`build/`, which may be a link to a scratch folder.

| Command | What it does |
| --- | --- |
| `make ci` | the test command: function checks, flow through stitching, floorplan and constraint checks, `signoff --early`, own checks |
| `make place` | synthesis, floorplan, scan swap, global placement, chain stitching, detailed placement |
| `bash tb/run.sh` | the bench's ten runs on the RTL |
| `signoff run signoff/tical.toml --only lock,design,bench` | the sign-off function checks alone |

A stage of the flow runs again only when the content of its inputs changes.

## Layout of the repository

| Folder | Contents |
| --- | --- |
| `rtl/` | SystemVerilog of `tical`, one module per file |
| `macros/` | our own model of the register-file macro |
| `model/` | Python reference model and the generator of `tests/cases/` |
| `tb/` | the self-checking bench |
| `constraints/` | SDC for `func` and `shift` |
| `flow/` | ORFS synthesis settings and the flow's own Tcl stages |
| `scripts/` | own checks: floorplan rules, reset and scan simulations |
| `signoff/` | sign-off configuration and the locked limits |
| `doc/` | specification, plan and review table |
| `runs/` | run table and run records |
