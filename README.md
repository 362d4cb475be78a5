# Tomtit-TICAL

Tomtit-TICAL corrects the time-interleave mismatch of one channel of an 8 GS/s, 12-bit digitizer.
Two ADC half-banks arrive on their own forwarded clocks and are aligned into `core_clk` through
two-clock FIFOs. Each lane's offset and gain are trimmed, a polyphase matrix removes the sampling
skew between lanes, and one corrected vector of eight samples leaves the block every core cycle.
A coefficient store with 24 calibration sets, a 512-vector capture buffer and an APB3 port serve
the chip firmware. The block is built flat as `tical` in ASAP7 at 1.0 GHz, with about 50,000
placed instances and nine SRAM macros.

![Routed tical, run release2](runs/img/routed_release2.png)

## Releases

| Release | Tag | What it is | Built by |
| --- | --- | --- | --- |
| 1.2 | `v1.2` (`6c83cd3`) | release 1.1's database with register map version 2 (two sticky over-range flags in `STATUS`, `CLEAR_OVER_RANGE` in `COMMAND`), made as a functional ECO | `make release`: builds release 1.1's database, applies the ECO, writes both sets of views, and runs sign-off on `signoff/tical_over_range.toml` with `--release` |
| 1.1 | `v1.1` (`a92b8d2`) | the frozen RTL of `92ab32b` on release 1.1's flow: swept netlist, outline at 48%, chains by clock region, hold at least +8 ps at FF | `make release` at the tag |
| 1.0 | `v1.0` (`e5c602d`) | the first signed-off build | `make release` at the tag |

Release 1.2 leaves the RTL (`rtl/`), the bench (`tb/`, `tests/cases/`), the configuration
`signoff/tical.toml` and every script that builds release 1.1's database as they were, so `make`
still builds that database: in run release3's clean clone `build/flow/final.def` came out equal to
run release2's, and the rebuilt release 1.1 text views equal those committed in `views/`
(`signoff run signoff/tical.toml --only rebuilt`: 9 of 9). The change is in
`eco/over_range/`: an RTL patch and a bench patch, which `make` applies to a copy in
`build/eco/over_range/src`, and the ECO stages on release 1.1's database. The copy is synthesized
with the frozen synthesis script, the new netlist is compared with the database by register name
(roots in the patched modules proved equal by SAT), the changed cones are copied in and placed
beside their loads with every start cell locked, the new flops join their region's clock leaves
and scan chains, and the new paths are repaired. The route holds every unchanged net's wires as
they are and routes only the nets whose pins changed, the held nets whose wires meet a new cell,
and the nets that the router names where it cannot finish. A repair stage then checks the
spliced database with the router's check, keeps the markers that release 1.1's database lacks,
closes corner-spacing markers between staggered line ends by extending the routed net's end, and
routes again only what that does not serve, until no such marker is left.
The ECO's configuration `signoff/tical_over_range.toml` includes the same locked limits, names the
patched copies and the new netlist, and holds a `[frozen]` table against release 1.1's database.

## Release 1.2

Release 1.2 is signed off on its record run: run eco7 (commit `c2a3e99` for the ECO's scripts, views named in `f584b74`, 8 threads) rebuilt release 1.1's database from nothing on a new machine and made the ECO with a new repair stage after the route, and `signoff run signoff/tical_over_range.toml --record` on it ended SIGNOFF PASS (30 passed; not applicable: antenna, levels, faults, record), with `routing` and `drc` clean and 871 nets rerouted of the 961 allowed. The own checks (`make eco-own`, seven steps) all passed. Run release5 (`make release` in a clean clone of `6c83cd3` with an empty `build/` under `/var/cache`, 8 threads) rebuilt both databases (release 1.1's final DEF equal to run release4's, the ECO's final DEF equal to run eco7's), `signoff run signoff/tical.toml --only rebuilt` passed 9 of 9, the nine ECO text views equal those committed in `views/over_range/`, and `signoff run signoff/tical_over_range.toml --release` ended SIGNOFF PASS (30 passed, `record` 21 of 21; not applicable: lock, since the clone has no locked limits beside it to compare, antenna, levels, faults), with all seven own steps passed. Release 1.2 is tagged `v1.2` at `6c83cd3`.

### Targets of release 1.2

Figures of 1.2 are from run eco7 (`runs/release5.rst`) on release 1.1's database rebuilt from nothing: the ECO's
counts from its stages, timing and layout from `signoff run signoff/tical_over_range.toml
--record` (`runs/signoff.csv`, rows `tical_over_range`), clock figures from its clock report, and
the rest from the project's own checks on its final database. Release 1.1's figures (run
release2) stand beside them.

| Target | Specification | Release 1.1 (release2) | Release 1.2 (eco7) | Judged by |
| --- | --- | --- | --- | --- |
| Start cells moved | none | | none (0 moved, 0 resized; 99 removed, each listed under `except` with its reason) | sign-off `frozen` (placement) and `goals` (`cells_moved`), `make eco-frozen-except` |
| Cells added | at most 400, hold and repair buffers included | | 336 (328 from the comparison, 8 sign-bit inverters, no repair or hold buffer) | sign-off `goals` (`cells_added`) |
| Nets rerouted | at most 2% of the start's 48,068 nets (961), retries included | | 871 (sign-off `nets_rerouted`, run eco7) (713 with changed pins, 46 held wires that met new cells, 12 named by the router, 1 by the repair; 95 start wires restored) | sign-off `goals` (`nets_rerouted`) |
| Ports, pins, pin order, outline, placement, clock tree, M7 | unchanged | | unchanged (4 new flops on existing leaves of R0 and R1) | sign-off `frozen` |
| Setup at SS, both modes | slack at least 0 | `func` +32.5 ps, `shift` +545.8 ps | `func` +32.1 ps, `shift` +572.4 ps (run eco7) | sign-off `slack` |
| Hold at FF, both modes | at least +8 ps | +13.5 ps | +15.7 ps at FF (run eco7) | sign-off `slack` |
| `core_clk` insertion and skew | at most 350 ps and 80 ps | 270.4 ps and 36.0 ps at SS | 270.5 ps and 36.0 ps at SS (run eco7's clock report) | clock report |
| ADC clock insertion and skew | at most 350 ps and 80 ps | 77.6 / 77.2 ps and 3.8 / 4.7 ps | 77.6 / 77.2 ps and 3.8 / 4.7 ps | clock report |
| Region gates from the `core_clk` pin | at most 120 ps | 31.4 to 57.4 ps | 31.4 to 57.4 ps | clock report |
| Gate enables | setup met, no exception | 379.0 ps worst at SS in `func`, no exception | 367.3 ps worst at SS in `func`, no exception | clock report |
| Idle standard-cell power | at most 15% of full load | 7.66% | 7.63% (run eco7) | idle-power ratio, routed netlist, patched bench |
| SLVT share | at most 25% of instances | 0% | 0% (run eco7) | SLVT share |
| Static IR drop | at most 3% per rail | 1.61% VDD, 1.51% VSS | 1.61% (run eco7) | sign-off `ir` |
| Latency and throughput | at most 15 core cycles, 8 samples per cycle | 12 cycles, 8.000 | 12 cycles (14 at most), 8.000 (run eco7) | sign-off `bench` and `goals` (patched bench) |
| Scan chains | at most 500 flops | 12 chains, 55 to 459 | 12 chains, 55 to 461 flops, each flushed in exactly its length (run eco7) | scan shift simulation on the ECO database |
| Cells without a load | none | none | none (own check, run eco7) | `make unloaded-cells` |
| Reset | no unknown control output | none | none (run eco7, ID version 2) | four-state reset simulation |
| ECO stages, 1.1 database to GDS, 8 threads | reported beside release2's 46-minute ECO round | 46 min | 58.0 min in run release5: route attempts 11.4 and 7.5 min, repair 31.4 min (six whole-die checks of 4.3 to 5.0 min) | stage times |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS (run eco7, `--record`; run release5, `--release`) | `signoff run` |

### ECO trials

| Run | Cells added / removed | Nets rerouted | Result |
| --- | --- | --- | --- |
| eco1 | 236 / 15 | 570 with changed pins | routed clean; setup -38.0 ps at SS in the flow's extraction (new gates repaired without wire; detect gates hung on the matrix's buffer tree) |
| eco2 | 372 / 15 | 781 (sign-off `frozen`) | 27 sign-off checks passed, timing met (+29.3 ps, hold +15.9 ps); `equiv`, `rtl`, `gatesim` failed: 38 `pclk`-side registers kept the old `COMMAND` check, which random vectors never exercised |
| eco3 | 338 / 107 | 715 with changed pins | comparison with SAT proofs; detailed route stopped twice on DRT-1231 at scan pins of nets that kept their wires |
| eco4 | 336 / 107 | 713 with changed pins | new cells with one clear site on either side; the route stopped again at the first of eco3's two pins |
| eco5 | 336 / 107 | 730 routed, 96 start wires restored | unchanged nets held as special wires in a scratch copy; routed clean in three attempts (53 min); sign-off failed `lvs` (33 shorts where held M2 wires ran over new cells' M2 pins), `electrical` (`paddr` input buffers removed) and `parasitics` |
| eco6 | 336 / 99 | 866 routed, 95 start wires restored | patch loads on input ports go on the port buffers' outputs; held wires that meet new cells are routed; the final stage escapes the bare brackets of 88 cell and 112 net names, which had left 184 nets without parasitics; run release4 repeated it on a new machine with the same counts, retries and slacks |
| eco7 | 336 / 99 | 772 routed, 95 start wires restored; 871 by sign-off | held wires meet new cells only through signal pins and metal beyond their own pins (46 routed, 144 before); a repair stage checks the spliced database, closes 119 corner-spacing markers by extending routed line ends and routes 11 nets again in four rounds; SIGNOFF PASS on `--record` |

The release clone (run release3's clean clone of session builds, `build/` under a `/var/cache`
folder of its own, release 1.1's database rebuilt there with a DEF equal to run release2's) ran
each of runs eco5 and eco6 beside the working build from the same commits: the same retry nets,
counts and slacks, a final DEF equal to the working build's for eco5, and all nine text views
equal for both.

### Open items of release 1.2

- The detailed router judges no corner spacing or end-of-line rule between its own wires and the
  held special wires of the scratch copy (run release4 failed `routing` and `drc` on 114 such
  corner-spacing markers). The repair stage mends this after the fact: its check is the
  router's own (`drt::check_drc`) on the spliced database, which also finds 592 markers in the
  signed-off release 1.1 database that sign-off's `routing` does not count; those are set aside
  by place, so a new marker at the very place of an old one would be missed. The line-end patch
  adds 1 nm of parallel run; that this satisfies the rule was judged by the router's check and
  by sign-off's `routing` and `drc` on run eco7, not from the rule's text. The check over the
  whole die takes 4 to 5 minutes a round, six times in run eco7.
- Release 1.2 changed four files that release 1.1 also uses, none of which feeds its database:
  `flow/views.tcl` puts the SRAM cells' derates of the SDC views in order of cell name, since
  `write_sdc` wrote them in memory order and the release clone's first SDC views differed from
  the committed ones in that order alone (with the fix they equal them byte for byte);
  `scripts/idle_power.sh` takes the bench from `BENCH`, since release 1.1's bench expects
  register map version 1; and `scripts/reset_sim.sh` with its bench takes the ID version from
  `ID_VERSION` (1 by default). The Makefile's `release` now builds release 1.2.
- The comparison proves by SAT only the roots whose cones touch a module of a patched file. A
  patch that rewired the top between unchanged modules would escape it; this patch only adds
  wires, and sign-off's `equiv` proves the final netlist whole.
- Each trim output bit takes one XOR, connected to the flop's own output as an XOR or an XNOR,
  and each lane's sign bit takes one inverter that drives its eleven XORs. The `out_data` bits
  take the output detect's gates directly; their new loads were not counted bit by bit.
- Routing holds every unchanged net as special wires in a scratch copy made through DEF (the
  router crashed in its last step on a copy written straight from the database), routes the
  changed nets there for iterations 0 to 8, names the held nets that leftover violations or
  DRT-1231 point at for the next attempt, and splices the routed wires back, each compared with
  its source opcode by opcode. The router judges no violation between two fixed shapes, so held
  wires that meet a new cell are found by the ECO's own geometric check: nearer than the layer's
  minimum spacing on any side, or end to end along the layer nearer than twice it, counting new
  cells' signal pins and obstructions only, and a held wire's metal only where it lies beyond its
  own cell's pin. That check is ours; sign-off's `lvs`, `routing` and `drc` passed on run eco7's
  database, which holds as they were the 97 wires that the earlier check would have routed, but
  the check was not itself compared with the rules one by one.
- The insertion names the copied cells and their new nets with bare brackets, and the final
  stage escapes them. The insertion itself should name them so; it was left as it is because a
  change there reroutes the whole ECO.
- The ECO stages take longer than release2's whole 46-minute ECO round (see the targets' table):
  two route attempts of 7 to 11 minutes on this machine and the repair's 28 minutes, most of it
  in whole-die checks that could be limited to the tiles that a round changed.
- Mutants of the new logic: sign-off drew one into it, which `flag_states` catches. Of 25 mutants
  written by hand into the new logic, 21 are caught. Four survive: dropping any one of the trim
  detect's three protections (core reset, `load_all`, the locked-or-draining qualifier) alone
  changes no port, and a clear that wins over a set at the same edge cannot be seen inside the
  specification's clear window. A set edge off by a few cycles can also pass, since a `STATUS`
  read samples somewhere in a 40 ns window.
- From release 1.1, still open: the hold buffer count is a report, not a gate; the joined-chain
  direction is a setting read from one clock stage; the SRAM pins took 623 hold buffers; wire
  length rose 9% at release 1.1, not measured net by net; one pin (`output3646/A`) at 304.9 ps of
  slew at SS inside sign-off's 320 ps; the comment in `flow/floorplan.tcl` that says 47.82%
  (measured 47.80%); mutants 106 and 107 counted as survivors (proved equivalent by `make
  mutant-proofs` under the stated conditions); `TAPS` 4 or 5 would need more chains than the 12
  scan ports; the placer forms no lane bands; the DRC deck's 15,054 markers in the stock blocks'
  classes were not judged one by one; and the locked limits plan 100,000 cells where the
  requirements speak of about 50,000 placed instances.
- CI (`.ci/run`) passed on a clean clone of `7be6f16` with an empty HOME, `ci: 8 passed, 0 failed`, in 12 min 1 s (the ECO repair marker reader's self test ran in `ci-own`).
## Targets of release 1.1

Figures are from run release2 (`runs/release2.rst`): the RTL of commit `92ab32b` and the flow of
commit `477af88`, judged by `signoff run` with every check (`runs/signoff.csv`) and by our own
scripts on the final database. Its sign-off record and text views equal run full3's. Timing, power
and IR figures that touch the SRAMs rest on their typical-only views and are estimates.

| Target | Specification | Measured | Judged by |
| --- | --- | --- | --- |
| Throughput | 8 samples per cycle | 8.000 | bench `workload`, sign-off `goals` |
| ADC input to corrected output | at most 15 core cycles | at most 14 over every bench run (12 in the sign-off bench) | bench, every run |
| Size | about 50,000 placed instances and nine SRAM macros | 47,518 placed instances (49,769 cells from synthesis, 49,210 after the sweep), nine macros | sign-off `size` and `goals`, synthesis log |
| Setup at SS, both modes | slack at least 0 | `func` +32.5 ps, `shift` +545.8 ps | `func` +32.1 ps, `shift` +572.4 ps (run eco7) | sign-off `slack` |
| Hold at SS and FF, both modes | slack at least 0; release 1.1: at least +8 ps at FF | +13.5 ps worst at FF, +42.3 ps at SS | sign-off `slack` |
| Hold buffers on scan paths | release 1.1: at most 250 | 111 of 858 (release 1.0: 1,169 of 1,617) | `make hold-buffer-count`, final database |
| Cells without a load | none | none | none (own check, run eco7) | `make unloaded-cells` |
| `core_clk` insertion and skew | at most 350 ps and 80 ps | 270.4 ps and 36.0 ps at SS | 270.5 ps and 36.0 ps at SS (run eco7's clock report) | clock report |
| ADC clock insertion and skew | at most 350 ps and 80 ps | 77.6 / 77.2 ps and 3.8 / 4.7 ps | clock report |
| Region gates from the `core_clk` pin | at most 120 ps | 31.4 to 57.4 ps | clock report |
| Gate enables | setup met, no exception | 379.0 ps worst at SS in `func`, no exception | 367.3 ps worst at SS in `func`, no exception | clock report |
| Idle standard-cell power | at most 15% of full load | 7.66% | 7.63% (run eco7) | idle-power ratio, routed netlist, patched bench |
| SLVT share | at most 25% of instances | 0% | 0% (run eco7) | SLVT share |
| Static IR drop | at most 3% per rail | 1.61% VDD, 1.51% VSS | 1.61% (run eco7) | sign-off `ir` |
| Outline | die at most 20,290 um2, 48% at the floorplan | 20,175.8 um2 (199.80 x 100.98 um), 48.06% | sign-off `goals`, utilization |
| Scan chains | at most 500 flops | 12 chains, 55 to 459 | 12 chains, 55 to 461 flops, each flushed in exactly its length (run eco7) | scan shift simulation on the ECO database |
| No unknown control output after reset | none | none, every output known (`scan_out` included) | four-state reset simulation |
| Sign-off, both modes | SIGNOFF PASS | SIGNOFF PASS, 29 passed with `--record` (`rebuilt` 9 of 9; frozen, antenna, levels, faults and record not applicable), and SIGNOFF PASS under `--release`, 30 passed | `signoff run`, `runs/signoff.csv` |

## Status of release 1.1

Closed:
- Specification (`doc/interface.rst`), plan (`doc/plan.rst`), review table with every finding's
  covering run and outcome (`doc/design_review.rst`, findings 1 to 20), and integration notes for
  the chip team (`doc/integration.rst`, with the new outline, pin map and chain order).
- RTL frozen at `92ab32b`, the Python reference model, and the ten-run bench with 98.1% line and
  96.5% branch coverage and 28 of 30 and 18 of 20 mutants caught. `TAPS` 3, 4 and 5 were counted
  again on the frozen RTL (run syn2), and the bench passes at each. The bench stands in the lock.
- The whole flow in `make` on content keys. The outline is placed as fixed figures, each
  `scan_out` is gated by `test_mode`, and the clock stage places its leaf and branch buffers by
  their loads, splits a branch driver that is already at the largest size, and fails on any clock
  pin or tree net over 60 ps at SS at global route.
- Release 1.1's three changes (runs full3 and release2): no cell without a load (synthesis sweeps after
  flattening, and stitching removes the old `scan_out` buffers and their tie), `core_clk` chains
  by clock region (R0 into R3 and R5 into R4, each crossing once, from the clock stage's FF
  arrivals), and hold at least +8 ps at FF with one ECO round for slew and hold together.
- Hand-off views for both modes, the text ones committed in `views/` (from run full3) and named
  in `[[rebuilt]]`, so that every sign-off run compares them with the ones it builds. `make
  check-views` uses them as the integrator would, and the trunk description gives the clock owner
  the trunk, gates, regions and enable slacks at SS and FF.
- Release 1.0 (`v1.0`, commit `e5c602d`): `make release` from a clean checkout, `SIGNOFF PASS`
  with `--record` and with `--release`, `rebuilt` 9 of 9.
- Own checks, each seen failing on a bad input: floorplan and scan rules (with the clock-region
  rule), clock report and trunk description, clock slew of the clock stage, views check, pin map,
  idle-power ratio, SLVT share, utilization, cells without a load, scan shift simulation,
  four-state reset simulation.

Open:
- The release run's stages were built from a clean checkout of `84e573f`, and its sign-off steps
  ran again at `a92b8d2` in the same build, since that commit changes only the clock report's bad
  input. `a92b8d2` itself was not built from an empty `build/`; its stage keys equal `84e573f`'s.
- The hold buffer count is a report, not a gate: `make hold-buffer-count` prints its verdict
  against 250 and fails only when it cannot run. The direction of the two joined chains is a
  setting read from one clock stage (the R5 to R4 difference was 0.5 ps); the flow does not check
  that a later run keeps the same order.
- The SRAM pins took 623 hold buffers (release 1.0: 366), since the clock stage now repairs them to
  26 ps so that they end above 8 ps once routed. Wire length rose by 9% (243,436 um against
  222,869), which we put down to the chains by region; that was not measured net by net.
- The ECO round reroutes on the whole die for a couple of hundred nets and took 44 minutes in run
  release2 (32 in run full3). One pin (`output3646/A`) is still at 304.9 ps of slew at SS after it, inside sign-off's
  320 ps.
- `flow/floorplan.tcl` says in a comment that the old core holds the swept netlist at 47.82%; the
  floorplan measured 47.80%. The comment was left, since the release build keys on that file.
- Mutants: sign-off counts 106 and 107 as survivors. `make mutant-proofs` proves 106 equivalent
  with `test_mode` free and 107 with `test_mode` held low. With `test_mode` high, 107 changes the
  register port's answers after an `rst_n` pulse that no `pclk` edge sees, a case that the
  specification leaves open. Mutants 11 and 17 are caught only by the scan and reset simulations on
  a netlist. The bench skips a drain while a swap is undecided, and `STATUS.RUNNING` during a
  restart while the channel drains is not checked.
- At `TAPS` 4 or 5 the `core_clk` flops would need more chains than the 12 scan ports allow.
- The placer does not form the plan's horizontal lane bands. Timing meets without them.
- The DRC deck ran on the windows that the command draws, and its 15,054 markers in the classes that
  the stock blocks also break were not judged one by one.
- CI passed in 22 minutes (1,343 s) on a clean clone of `584adb3` with an empty HOME, niced beside
  the release run (`ci: 6 passed, 0 failed`), and in 26 on `a92b8d2`, against an aim of 20. Global placement alone takes
  about 13 to 15.
- The locked limits plan 100,000 cells, where the requirements speak of about 50,000 placed
  instances. Sign-off's size check passes against either (47,518 placed in run release2), so the
  locked figure was left as it stands, and the targets table gives the size against the plan.

## Building and testing

The project needs the installed `signoff` command (sign-off is its verdict), OpenROAD,
OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with its slang front end, Verilator, Icarus Verilog,
KLayout (and the klayout module of `$PYTHON_EXE` for the ECO's pictures), Python 3 with docutils,
and the ASAP7 kit in `$FLOW_HOME/platforms/asap7`. Build output goes to `build/`, which may be a
link to a scratch folder.

| Command | What it does |
| --- | --- |
| `make ci` | the test command: function checks with coverage and mutants for both configurations (release 1.1's RTL and the ECO's patched copy), the mutant proofs with their self-test, flow through stitching, floorplan and constraint checks, the ECO comparison's cases on the stitched database, `signoff --early`, own checks |
| `make place`, `make final`, `make views` | release 1.1's database and views (synthesis to detailed placement; clock tree, route, ECO round, fill and GDS; hand-off views in `build/views`) |
| `make eco-copy`, `make eco-synth` | the patched copy of the RTL and bench in `build/eco/over_range/src`, and its synthesis with the frozen script |
| `make eco-final`, `make eco-views` | the ECO on release 1.1's database (comparison, insertion and repair, incremental route, fill and GDS) and its views in `build/eco/over_range/views` |
| `make eco-route`, `make eco-repair` | the held-net route up to the spliced database, and the repair rounds after it (check, line-end patches, routing again), which resume after the last round kept |
| `make eco-repair-markers-selftest` | the repair's reader of the router's marker report on a written report and on a damaged copy (part of `ci-own`) |
| `make signoff`, `make eco-signoff` | `signoff run --record` on `signoff/tical.toml` or `signoff/tical_over_range.toml`, then the own checks with their bad inputs and the scan and reset simulations on that release's final database |
| `make release` | release 1.2: both databases and both sets of views, the rebuilt release 1.1 views against `views/`, the ECO's own checks, and `signoff run --release` on the ECO's configuration |
| `make commit-views`, `make eco-commit-views` | copy the text views of the current run into `views/` or `views/over_range/` |
| `make eco-write-except`, `make eco-frozen-except` | write the frozen check's exceptions from the insertion stage's list, or check them against it |
| `make eco-picture` | placement pictures of the ECO: the die and the two busiest areas, added cells in red, removed ones in blue |
| `make eco-route-picture` | a picture of the ECO's routed database over its busiest area |
| `make check-views`, `make pin-map`, `make hold-buffer-count`, `make unloaded-cells` | own checks on the current build (`-selftest` adds the bad inputs) |
| `make mutant-proofs` | formal proofs behind two surviving control mutants (`-selftest` runs them where they must fail) |
| `bash tb/run.sh` | the bench's ten runs on release 1.1's RTL; `build/eco/over_range/src/tb/run.sh` runs the patched bench's twelve on the patched RTL |

A stage runs again only when the content of its inputs changes, so a build in a `build/` left
from another commit redoes only the stages whose inputs differ.

To build a release, check out its tag into a clean folder and run `make release` on 8 threads
(`NUM_CORES` is 8 by default, and the flow repeats its results only at a fixed thread count):

    git clone <repository> tical && cd tical
    git checkout v1.2        # or v1.1, v1.0
    make release

In run release2, `make release` of release 1.1 from a fresh clone took 2 h 23 min to GDS on 8
threads, the views 17 min, `signoff run --record` 22 to 24 min, own checks 30 to 35 min and
`signoff run --release` 20 min.

## Hand-off views

`make views` writes release 1.1's views to `build/views`, and `make eco-views` release 1.2's to
`build/eco/over_range/views`: `tical.gds`, the abstract `tical.lef`, Liberty models for `func` at
SS, TT and FF and for `shift` at SS and FF (each from a session of its own), the netlist
`tical.v`, SPEF, the SDC of both modes, and the `core_clk` trunk description
`tical_clock_trunk.txt`. The text views are committed, release 1.1's in `views/` (run full3) and
release 1.2's in `views/over_range/`, each with a header that names its generator, the run and the
final stage's content key, and each configuration's `[[rebuilt]]` compares them with the ones
just built. `make check-views` reads the abstract and each model under a one-instance top and
times the ports with the block's budgets. The integration notes (`doc/integration.rst`) say how to
use them and what release 1.2 changed.

## Layout of the repository

| Folder | Contents |
| --- | --- |
| `rtl/` | SystemVerilog of `tical` as frozen for releases 1.0 and 1.1, one module per file |
| `eco/over_range/` | release 1.2: the RTL and bench patches, the netlist comparison, the ECO stages, their make rules, and the scripts for the frozen exceptions and the pictures |
| `macros/` | our own model of the register-file macro |
| `model/` | Python reference model (register map version 2) and the generator of `tests/cases/` |
| `tb/` | the self-checking bench of release 1.1, as locked |
| `constraints/` | SDC for `func` and `shift` |
| `flow/` | ORFS synthesis settings and the flow's own Tcl stages |
| `scripts/` | own checks and reports: floorplan rules, reset and scan simulations, clock report and trunk description, clock slew, views check, pin map, idle power, SLVT share, utilization, cells without a load, hold buffers, wrap buses, worst paths |
| `tests/` | bad-input cases of the own checks and of the ECO comparison, simulation benches and models, formal proofs behind surviving mutants |
| `views/` | the committed text views, release 1.2's in `views/over_range/` |
| `designs/` | the design description of the ECO's patched copy, for its sign-off configuration |
| `signoff/` | the two sign-off configurations, the locked limits and the pending list |
| `doc/` | specification, plan, review table and integration notes |
| `runs/` | run table, the sign-off record (`signoff.csv`, written by `signoff run --record`) and run records |
