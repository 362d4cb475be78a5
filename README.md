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
clock tree and detailed route have been built on a placement of the same RTL (runs cts1 and
route1), with timing met at both corners by the flow's own extraction. Fill, GDS, the hand-off
views and the full sign-off run are still to come.

## Targets

Figures are from the runs named: pl3 on the RTL of commit `4a8188f`, cts1 and route1 on a
placement of the same units built just before that commit, and the bench on the RTL of this
commit. The run records are in `runs/`. Figures that rest on the SRAMs' typical-only views are
estimates.

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Throughput | 8 samples per cycle | 8.000 | bench `workload` |
| ADC input to corrected output | at most 15 core cycles | at most 14 over every bench run (12 to 13 at `READ_OFFSET` 0) | bench, every run |
| Setup at SS, `func` | slack at least 0 | +56.6 ps after routing, extracted by the flow (not sign-off) | route1 |
| Hold at SS and FF | slack at least 0 | +16.4 ps SS, +7.9 ps FF after routing, extracted by the flow | route1 |
| `core_clk` insertion and skew | at most 350 ps and 80 ps | 283.0 ps and 48.1 ps after routing | route1 |
| ADC clock insertion and skew | at most 350 ps and 80 ps | 76.9 / 78.6 ps and 5.8 / 6.4 ps after routing | route1 |
| Region gates from the `core_clk` pin | at most 120 ps | 30 to 91 ps after routing | route1 |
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
- The clock tree and routing stages have run once outside `make` (cts1, route1) and are not yet
  wired into the Makefile. ECO, fill, GDS and the hand-off views (GDS, LEF, Liberty, netlist,
  SPEF, SDC) are not built yet.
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

A stage of the flow runs again only when the content of its inputs changes. On a clean clone of
commit `952d205`, `.ci/run` passed in 38 minutes with an empty HOME (`ci: 5 passed, 0 failed`),
global placement taking about 21 of them.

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
