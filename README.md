# Tomtit-TICAL

Tomtit-TICAL corrects the time-interleave mismatch of one channel of an 8 GS/s, 12-bit digitizer.
Two ADC half-banks arrive on their own forwarded clocks and are aligned into `core_clk` through
two-clock FIFOs. Each lane's offset and gain are trimmed, a polyphase matrix removes the sampling
skew between lanes, and one corrected vector of eight samples leaves the block every core cycle.
A coefficient store with 24 calibration sets, a 512-vector capture buffer and an APB3 port serve
the chip firmware. The block is built flat as `tical` in ASAP7 at 1.0 GHz, with about 50,000
placed instances and nine SRAM macros.

![Routed tical, run full1](runs/img/routed.png)

The block is **not yet signed off**. Run full1 gives `SIGNOFF PASS` with every check of
`signoff run` in both modes (`func` and `shift`) at SS and FF, with TT for power and IR, and every
target below is met. One of our own scripts still misses: the four-state reset simulation on the
final netlist sees `scan_out[3]` to `scan_out[11]` unknown for 171 core cycles after reset (every
control output is known), and that miss stands in `signoff/pending`. The RTL is frozen at commit
`92ab32b`.

## Targets

Figures are from run full1 (record `runs/full1_first_signoff.rst`): the RTL of commit `92ab32b`,
built to GDS by `make` from the scripts of commit `59d854c`, judged by `signoff run` with every
check (`runs/signoff.csv`) and by our own scripts on the final database. Timing, power and IR
figures that touch the SRAMs rest on their typical-only views and are estimates.

| Target | Specification | Measured (full1) | Judged by |
| --- | --- | --- | --- |
| Throughput | 8 samples per cycle | 8.000 | bench `workload`, sign-off `goals` |
| ADC input to corrected output | at most 15 core cycles | at most 14 over every bench run (12 in the sign-off bench) | bench, every run |
| Setup at SS, both modes | slack at least 0 | +42.3 ps worst | sign-off `slack` |
| Hold at SS and FF, both modes | slack at least 0 | +7.1 ps worst | sign-off `slack` |
| `core_clk` insertion and skew | at most 350 ps and 80 ps | 291.9 ps and 37.0 ps at SS | clock report |
| ADC clock insertion and skew | at most 350 ps and 80 ps | 78.3 / 77.9 ps and 5.8 / 6.2 ps | clock report |
| Region gates from the `core_clk` pin | at most 120 ps | 30.6 to 93.7 ps | clock report |
| Idle standard-cell power | at most 15% of full load | 7.58% (1.65 of 21.74 mW) | idle-power ratio, routed netlist |
| SLVT share | at most 25% of instances | 0% of 49,237 | SLVT share |
| Static IR drop | at most 3% per rail | 1.61% VDD, 1.51% VSS | sign-off `ir` |
| Starting utilization | 48% | 48.00% | utilization |
| Scan chains | at most 500 flops | 12 chains, 55 to 439 flops, each flushed | scan shift simulation |
| No unknown control output after reset | none | none; `scan_out` unknown for 171 cycles (pending) | four-state reset simulation |
| Sign-off, both modes | SIGNOFF PASS | SIGNOFF PASS (28 checks passed, 5 not applicable) | `signoff run`, `runs/signoff.csv` |

## Status

Closed:
- Specification (`doc/interface.rst`), plan (`doc/plan.rst`), review table with every finding's
  covering run and outcome (`doc/design_review.rst`), and integration notes
  (`doc/integration.rst`).
- RTL frozen at `92ab32b`, the Python reference model, and the ten-run bench with 98.1% line and
  96.5% branch coverage and 28 of 30 and 17 of 20 mutants caught. Coverage and mutants run in CI.
- The whole flow in `make`: synthesis, floorplan, scan, placement, clock tree, routing, two ECO
  rounds, fill, GDS and the hand-off views, passing `signoff run` in run full1.
- Own checks, each seen failing on a bad input: clock report, idle-power ratio, SLVT share,
  utilization, scan shift simulation, floorplan rules.

Open:
- `signoff/pending`: the reset simulation's unknown `scan_out` after reset (see above). The
  candidate fix is to gate each `scan_out` with `test_mode` at stitching.
- The tree builder leaves some leaf buffers far from their flops. The ECO moves them, but that
  costs a second ECO round (46 minutes), and the clock stage should fix them itself.
- `make signoff` has run as one command only on a tree that `make` had already built (every stage
  up to date), where it gave `SIGNOFF PASS` again, passed the own checks and the scan simulation,
  and failed on the reset simulation's pending miss. It has not yet run from a clean checkout.
- Mutant survivors: 11 (`test_mode` stuck at 0 on the R0 gate's SE pin, seen only in scan),
  17 (the core-reset term of the gate enables, which the bench cannot see from the ports), and
  91, 106 and 107 in control logic. Each wants a better test.
- The placer does not form the plan's horizontal lane bands. Timing meets without them.
- CI took 21 and 33 minutes in two clean-clone trials beside other runs, against an aim of 20.
  Global placement alone takes about 14.

## Building and testing

The project needs the installed `signoff` command (sign-off is its verdict), OpenROAD,
OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with its slang front end, Verilator, Icarus Verilog,
KLayout, Python 3 with docutils, and the ASAP7 kit in `$FLOW_HOME/platforms/asap7`. Build output
goes to `build/`, which may be a link to a scratch folder.

| Command | What it does |
| --- | --- |
| `make ci` | the test command: function checks with coverage and mutants, flow through stitching, floorplan and constraint checks, `signoff --early`, own checks |
| `make place` | synthesis, floorplan, scan swap, global placement, chain stitching, detailed placement |
| `make final` | clock tree, routing, the two ECO rounds, fill and GDS |
| `make views` | the hand-off views in `build/views` |
| `make signoff` | everything above, then `signoff run` with `--record`, our own checks with their bad-input cases, and the scan and reset simulations on the final netlist |
| `bash tb/run.sh` | the bench's ten runs on the RTL |

A stage of the flow runs again only when the content of its inputs changes. From a clean checkout
`make signoff` should take about four hours on 8 threads (full1: global placement 14 min, route
56 min, first ECO 74 min, hold ECO 46 min, sign-off 18 min, own checks 25 min). On a clean clone
of commit `6641224`, `.ci/run` passed in 21 minutes with an empty HOME (`ci: 5 passed, 0 failed`).

## Hand-off views

`make views` writes `build/views`: `tical.gds`, the abstract `tical.lef`, Liberty models at SS, TT
and FF (`tical_ss.lib`, `tical_tt.lib`, `tical_ff.lib`, each from a session of its own), the
netlist `tical.v`, SPEF, the SDC of both modes, and the `core_clk` trunk description
`tical_clock_trunk.txt`. The integration notes (`doc/integration.rst`) say how to use them.

## Layout of the repository

| Folder | Contents |
| --- | --- |
| `rtl/` | SystemVerilog of `tical`, one module per file |
| `macros/` | our own model of the register-file macro |
| `model/` | Python reference model and the generator of `tests/cases/` |
| `tb/` | the self-checking bench |
| `constraints/` | SDC for `func` and `shift` |
| `flow/` | ORFS synthesis settings and the flow's own Tcl stages |
| `scripts/` | own checks: floorplan rules, reset and scan simulations, clock report, idle power, SLVT share, utilization |
| `tests/` | bad-input cases of the own checks, simulation benches and models |
| `signoff/` | sign-off configuration, the locked limits and the pending list |
| `doc/` | specification, plan, review table and integration notes |
| `runs/` | run table, the sign-off record (`signoff.csv`, written by `signoff run --record`) and run records |
