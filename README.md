# Tomtit-TICAL

Tomtit-TICAL corrects the time-interleave mismatch of one channel of an 8 GS/s, 12-bit digitizer.
Two ADC half-banks arrive on their own forwarded clocks and are aligned into `core_clk` through
two-clock FIFOs. Each lane's offset and gain are trimmed, a polyphase matrix removes the sampling
skew between lanes, and one corrected vector of eight samples leaves the block every core cycle.
A coefficient store with 24 calibration sets, a 512-vector capture buffer and an APB3 port serve
the chip firmware. The block is built flat as `tical` in ASAP7 at 1.0 GHz, with about 50,000
placed instances and nine SRAM macros.

![Routed tical, run full2](runs/img/routed_full2.png)

The block is signed off in run full2: a clean checkout of commit `e6d6327`, built to GDS and the
hand-off views by `make signoff` alone, gives `SIGNOFF PASS` with every check of `signoff run` in
both modes (`func` and `shift`) at SS and FF, with TT for power and IR. Every target below is met,
our own checks pass and fail on their bad inputs, and `signoff/pending` is empty. The routed
database met timing, so no ECO round ran. The RTL is frozen at commit `92ab32b`.

Release 1.0 is commit `e5c602d`, tagged `v1.0`. Run release1 (`runs/release1.rst`) ran `make
release` from a clean checkout of it: the placed, routed and final databases came out byte for
byte as in run full2, the nine committed text views equalled the rebuilt ones, and `signoff run
--release` gave `SIGNOFF PASS` (30 passed). Later commits add a bench check with its sentence in the
specification, formal proofs, records and CI steps, and change neither the RTL nor any stage of the flow.

## Targets

Figures are from run full2 (record `runs/full2_closing.rst`), which release1 reproduced exactly
from commit `e5c602d`: the RTL of commit `92ab32b`, built from a clean checkout of commit `e6d6327`
by `make signoff` on 8 threads, judged by `signoff run`
with every check (`runs/signoff.csv`) and by our own scripts on the final database. Timing, power
and IR figures that touch the SRAMs rest on their typical-only views and are estimates.

| Target | Specification | Measured (full2) | Judged by |
| --- | --- | --- | --- |
| Throughput | 8 samples per cycle | 8.000 | bench `workload`, sign-off `goals` |
| ADC input to corrected output | at most 15 core cycles | at most 14 over every bench run (12 in the sign-off bench) | bench, every run |
| Setup at SS, both modes | slack at least 0 | +42.9 ps worst | sign-off `slack` |
| Hold at SS and FF, both modes | slack at least 0 | +1.0 ps worst (capture macro data pins, FF) | sign-off `slack` |
| `core_clk` insertion and skew | at most 350 ps and 80 ps | 293.7 ps and 38.2 ps at SS | clock report |
| ADC clock insertion and skew | at most 350 ps and 80 ps | 78.4 / 78.1 ps and 5.7 / 5.2 ps | clock report |
| Region gates from the `core_clk` pin | at most 120 ps | 30.7 to 93.7 ps | clock report |
| Gate enables | setup met, no exception | 198.5 ps worst at SS in `func`, no exception on a register path | clock report |
| Idle standard-cell power | at most 15% of full load | 7.38% (1.60 of 21.68 mW) | idle-power ratio, routed netlist |
| SLVT share | at most 25% of instances | 0% of 49,164 | SLVT share |
| Static IR drop | at most 3% per rail | 1.61% VDD, 1.51% VSS | sign-off `ir` |
| Outline | die at most 20,290 um2, 48% at the floorplan | 20,284.4 um2 (200.34 x 101.25 um), 48.00% | sign-off `goals`, utilization |
| Scan chains | at most 500 flops | 12 chains, 55 to 439 flops, each flushed, `scan_out` gated by `test_mode` | scan shift simulation |
| No unknown control output after reset | none | none, every output known (`scan_out` included) | four-state reset simulation |
| Sign-off, both modes | SIGNOFF PASS | SIGNOFF PASS (28 checks passed; frozen, antenna, rebuilt, levels, faults and record not applicable) | `signoff run`, `runs/signoff.csv` |

## Status

Closed:
- Specification (`doc/interface.rst`), plan (`doc/plan.rst`), review table with every finding's
  covering run and outcome (`doc/design_review.rst`), and integration notes for the chip team
  (`doc/integration.rst`).
- RTL frozen at `92ab32b`, the Python reference model, and the ten-run bench with 98.1% line and
  96.5% branch coverage and 28 of 30 and 17 of 20 mutants caught. `TAPS` 3, 4 and 5 were counted
  again on the frozen RTL (run syn2), and the bench passes at each.
- The whole flow in `make` on content keys, run from a clean checkout as run full2 to
  `SIGNOFF PASS` with no ECO round. The outline is placed as fixed figures, each `scan_out` is gated
  by `test_mode`, and the clock stage places its leaf and branch buffers by their loads and fails
  on any clock pin or tree net over 60 ps at SS at global route.
- Hand-off views for both modes, the text ones committed in `views/` (from run full2) and named in
  `[[rebuilt]]`, so that every sign-off run compares them with the ones it builds. `make
  check-views` uses them as the integrator would, and the trunk description gives the clock owner
  the trunk, gates, regions and enable slacks at SS and FF.
- Release 1.0 (`v1.0`, commit `e5c602d`): `make release` from a clean checkout, 3 h 26 min on 8
  threads beside other runs, `SIGNOFF PASS` with `--record` and with `--release`, `rebuilt` 9 of
  9, every `make signoff` step passed.
- Own checks, each seen failing on a bad input: floorplan and scan rules (now with the `scan_out`
  gate), clock report and trunk description, clock slew of the clock stage, views check, pin map,
  idle-power ratio, SLVT share, utilization, scan shift simulation, four-state reset simulation.

Open:
- Hold slack is +1.0 ps at FF on the capture buffer's bank 5 write-data pins, against a
  typical-only macro view, and a chip that times the block flat may read it a few picoseconds
  worse. The hold ECO stage runs only on a negative slack. Probe hold1 (`runs/hold1_margin_probe.rst`)
  ran the same round on full2's routed database whenever slack is under the stage's 10 ps margin:
  18 buffers, hold +10.3 ps at FF, setup +42.7 ps, router clean, not judged by sign-off. That
  change is for the next release, since it changes every view.
- 1,085 of the clock stage's 1,573 hold buffers sit on scan hops between regions, because chains
  are stitched by location across region boundaries. Stitching region by region would remove most.
- Mutants after release 1.0 (commit `4a2e95f`): the specification now fixes `out_data` for nine
  edges after a stop and the bench checks it, which catches mutant 91 (`signoff run --only
  bench,coverage,mutants`: 28 of 30 and 18 of 20). `make mutant-proofs` proves 106 equivalent
  with `test_mode` free and 107 with `test_mode` held low. With `test_mode` high, 107 changes the
  register port's answers after an `rst_n` pulse that no `pclk` edge sees, a case that the
  specification leaves open, so it still counts as a survivor. Sign-off still counts 106 and 107
  as survivors. Mutants 11 and 17 are caught only by the scan and reset simulations on a
  netlist. The bench skips a drain while a swap is undecided. A restart while the channel drains is
  now a row of the specification's "Requests that meet" table, and the bench's `startstop` run
  restarts on edges 1, 5, 8, 9 and 10 after a stop (commit `28c5330`; `signoff run --only
  bench,coverage,mutants` on it: 16 of 16 bench items, coverage as above, 28 of 30 and 18 of
  20). `STATUS.RUNNING` during such a restart is not checked.
- Cells that drive nothing: run full2's final database has 465 `BUFx2` and 8 `XNOR2x2` cells with
  no load. The buffers drive output bits of kept modules that the parent does not read (112 in
  the coefficient store, and 12 on the `scan_out` ties that stitching replaced). Synthesis should sweep them after flattening.
- At `TAPS` 4 or 5 the `core_clk` flops would need 14 chains, against the 12 scan ports.
- The placer does not form the plan's horizontal lane bands. Timing meets without them.
- The DRC deck ran on the windows that the command draws, and its markers in the classes that the
  stock blocks also break were not judged one by one.
- CI took 21 minutes (1,250 s) on a clean clone of `ecdf6e7`, once the reset simulations and
  `signoff --early` ran beside the flow, against an aim of 20. Global placement alone takes about
  13.
- The locked limits plan 100,000 cells, where the requirements speak of about 50,000 placed
  instances. Sign-off's size check passes against either (43,513 cells without buffers and ties,
  49,164 placed), so the locked figure was left as it stands.

## Building and testing

The project needs the installed `signoff` command (sign-off is its verdict), OpenROAD,
OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with its slang front end, Verilator, Icarus Verilog,
KLayout, Python 3 with docutils, and the ASAP7 kit in `$FLOW_HOME/platforms/asap7`. Build output
goes to `build/`, which may be a link to a scratch folder.

| Command | What it does |
| --- | --- |
| `make ci` | the test command: function checks with coverage and mutants, the mutant proofs with their self-test, flow through stitching, floorplan and constraint checks, `signoff --early`, own checks |
| `make place` | synthesis, floorplan, scan swap, global placement, chain stitching, detailed placement |
| `make final` | clock tree, routing, the ECO round (and a hold round only if one is left), fill and GDS |
| `make views` | the hand-off views in `build/views` |
| `make signoff` | everything above, then `signoff run` with `--record`, our own checks with their bad-input cases, and the scan and reset simulations on the final netlist |
| `make release` | `make signoff`, then `signoff run --release` |
| `make commit-views` | copies the text views of the current run into `views/` |
| `make check-views`, `make pin-map` | the views check and the pin map on the current build (`-selftest` adds the bad inputs) |
| `make mutant-proofs` | formal proofs behind two surviving control mutants (`-selftest` runs them where they must fail) |
| `make hold-buffers`, `make wrap-bus-timing` | reports on the routed database: hold buffers by endpoint class, the forward wrap buses' slack |
| `bash tb/run.sh` | the bench's ten runs on the RTL |

A stage of the flow runs again only when the content of its inputs changes. From a clean checkout
`make signoff` took 2 h 17 min on 8 threads in run full2 (global placement 13 min, clock tree
10 min, route 57 min, views 13 min, sign-off command 16 min, own checks and simulations 21 min).
On a clean clone of commit `ad4f351`, `.ci/run` passed in 25 minutes with an empty HOME
(`ci: 5 passed, 0 failed`), and in 26 minutes on `e6d6327` beside other runs. With the mutant
proofs added, it passed on `f040496` in 34 minutes beside a release run, and on `ecdf6e7`, with
the reset simulations and `signoff --early` beside the flow, in 21 minutes alone (`ci: 6 passed,
0 failed`).

## Hand-off views

`make views` writes `build/views`: `tical.gds`, the abstract `tical.lef`, Liberty models for
`func` at SS, TT and FF and for `shift` at SS and FF (`tical_func_ss.lib` and so on, each from a
session of its own), the netlist `tical.v`, SPEF, the SDC of both modes, and the `core_clk` trunk
description `tical_clock_trunk.txt`. The text views of run full2 are committed in `views/`, each with a header that names its generator, the run and the final stage's content key, and `signoff run` compares them with the ones it builds (`[[rebuilt]]`). `make check-views` reads the abstract and
each model under a one-instance top and times the ports with the block's budgets. The integration
notes (`doc/integration.rst`) say how to use them.

## Layout of the repository

| Folder | Contents |
| --- | --- |
| `rtl/` | SystemVerilog of `tical`, one module per file |
| `macros/` | our own model of the register-file macro |
| `model/` | Python reference model and the generator of `tests/cases/` |
| `tb/` | the self-checking bench |
| `constraints/` | SDC for `func` and `shift` |
| `flow/` | ORFS synthesis settings and the flow's own Tcl stages |
| `scripts/` | own checks and reports: floorplan rules, reset and scan simulations, clock report and trunk description, clock slew, views check, pin map, idle power, SLVT share, utilization, hold buffers, wrap buses, worst paths |
| `tests/` | bad-input cases of the own checks, simulation benches and models, formal proofs behind surviving mutants |
| `views/` | the committed text views, compared by sign-off with the ones each run builds |
| `signoff/` | sign-off configuration, the locked limits and the pending list |
| `doc/` | specification, plan, review table and integration notes |
| `runs/` | run table, the sign-off record (`signoff.csv`, written by `signoff run --record`) and run records |
