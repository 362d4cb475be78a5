# Tomtit-TICAL

Tomtit-TICAL corrects the time-interleave mismatch of one channel of an 8 GS/s, 12-bit digitizer.
Two ADC half-banks arrive on their own forwarded clocks and are aligned into `core_clk` through
two-clock FIFOs. Each lane's offset and gain are trimmed, a polyphase matrix removes the sampling
skew between lanes, and one corrected vector of eight samples leaves the block every core cycle.
A coefficient store with 24 calibration sets, a 512-vector capture buffer and an APB3 port serve
the chip firmware.

The block is built flat as `tical` in ASAP7 at 1.0 GHz, and at 1.125 GHz as a second speed grade,
with about 50,000 placed instances and nine SRAM macros. `core_clk` reaches every sink through one
of six region gates beside its pin, which close the regions that are idle. ORFS synthesizes the SystemVerilog, and our own Tcl stages
place, stitch the scan chains, build the clock tree, route and write GDS. The specification, the
plan, the review table and the integration notes are in `doc/`.

Release 1.2 adds two sticky over-range flags (register map version 2) as a functional ECO. The
frozen RTL and the scripts that build release 1.1 stay as they are, and `make` applies the patch
in `eco/over_range/` to a copy. The ECO stages copy the changed cones into release 1.1's routed
database, route only the nets whose pins changed while every other net keeps its wires, and
repair the markers that the route leaves against those wires. Release 1.3 is a 1,125 MHz speed
grade of release 1.2's function (`core_clk` and the ADC clocks at 888.9 ps). It is placed and
routed anew from release 1.2's synthesized netlist on release 1.1's outline, pins and macros, with
release 1.1's stage scripts and three steps of its own that move the slowest cells of the failing
paths to SLVT (`grade/`). Release 1.4 is the 1 GHz block of release 1.2 placed and routed anew
for the chip's power budget (`lowpower/`): the same netlist, outline, pins and macros, a denser
placement, scan chains ordered by placement, larger leaf clusters, SRAM clocks early by a planned
offset in place of hold buffers, and sizing by slack. Release 1.5 is release 1.4's flow on release
1.2's function with the repair of short `rst_n` pulses (`eco/short_reset/`): after a pulse
shorter than about 2.5 ns with `acq_run` high, releases 1.1 to 1.4 can restart the channel on
FIFO entries written before the reset. The repair is a patch that `make` applies to the
over-range copy; the repaired controller's synthesized module goes into release 1.2's netlist in
place of the old one, and release 1.4's flow places and routes the result anew.

![Routed tical at 1,125 MHz, run g1125a](runs/img/g1125a_routed.png)

## Releases

| Release | Commit | What it is | How it is built |
| --- | --- | --- | --- |
| 1.0 | `e5c602d` | the first signed-off build | `make release` at its commit |
| 1.1 | `a92b8d2` | the frozen RTL of `92ab32b` with a swept netlist, the outline at 48%, chains by clock region and hold of at least +8 ps at FF | `make release` at its commit, or `make views` and `make signoff` in a later checkout |
| 1.2 | `6c83cd3` | release 1.1's database with register map version 2, made as a functional ECO | `make release` at its commit, or `make release-1.2` at `2cb3e16` (`v1.4`), which builds both databases and both sets of views and runs `signoff run signoff/tical_over_range.toml --release`; its ECO stages are outside the build at later commits |
| 1.3 | `7dc440d` | the 1,125 MHz speed grade of release 1.2 | `make release` at its commit, or `make release-1.3` in a later checkout, which builds the grade and its views and runs `signoff run signoff/tical_1125.toml --release` beside the grade's own checks |
| 1.4 | `2cb3e16` (`v1.4`) | release 1.2's function at 1 GHz, placed and routed anew for power, a drop-in for release 1.2 | `make release` at its commit, which builds it and its views, runs `signoff run signoff/tical_low_power.toml --release` beside its own checks, compares its cell power with release 1.2's, and first checks that the stage keys of releases 1.1 to 1.3 are those recorded in `runs/release_keys.txt` |
| 1.5 | `62fcaa0` (`v1.5`) | release 1.2's function with the short-reset repair, placed and routed by release 1.4's flow, a drop-in for release 1.2; misses the 90% power target (90.3%, listed) | `make release` at its commit, as for release 1.4 (run release8, `runs/release8.rst`: SIGNOFF PASS, 30 passed with `--release`) |

Check out the release's commit in a clean folder and build on 8 threads. `NUM_CORES` is 8 by
default, and the flow repeats its results only at a fixed thread count.

    git clone <repository> tical && cd tical
    git checkout 62fcaa0        # release 1.5, 2cb3e16 for 1.4, 7dc440d for 1.3, 6c83cd3 for 1.2, a92b8d2 for 1.1
    make release

Releases 1.1 and 1.3 build from any later checkout as they did, since their stage keys are
unchanged: `make views` and `make signoff` build release 1.1, and `make release-1.3` the grade.
Release 1.2's ECO stages on release 1.1's database (`eco/over_range/stages.mk`, with the scripts
beside it in `eco/over_range/`) are outside the build and CI from release 1.5 on, since no later
layout needs them; at `2cb3e16` (`v1.4`) they are in the build, and `make release-1.2` there
builds releases 1.1 and 1.2. Release 1.2's copy and synthesis stay in the build, since releases
1.3 to 1.5 start from that netlist. In run release5 the stages took 61.0 min for release 1.1's
database and 58.0 min for the ECO, in run release6 74.5 min for the whole of release 1.3, and in
run release7 106 min for the whole of release 1.4. Release 1.4 builds only at its own commit,
because the low-power flow now takes the repaired netlist.

Only release 1.5 carries the short-reset repair. Releases 1.1 to 1.4 keep the fault: after a
`rst_n` pulse shorter than about 2.5 ns with `acq_run` high, the channel can restart on FIFO
entries written before the reset (`runs/lp7.rst`). The specification describes the repaired
function. The text views of each release are committed, release 1.1's in `views/`, release 1.2's
in `views/over_range/`, release 1.3's in `views/tical_1125/` and release 1.5's in
`views/low_power/` (release 1.4's are there at `2cb3e16`), and the integration notes say how to
use them.

## Targets and results

Release 1.1's figures are from run release2 (`runs/release2.rst`), `make release` in a clean clone
of `84e573f` whose sign-off steps ran again at `a92b8d2` with no stage rebuilt. Release 1.2's are
from run eco7 (`runs/release5.rst`), with the ECO scripts of `c2a3e99`, views named in `f584b74`
and its sign-off record committed in `6c83cd3`. Run release5 confirmed them with `make release`
in a clean clone that started at `b6a4ba9` and pulled the later commits between its stages, so its
repair stage ran at `f584b74` and its sign-off at `6c83cd3`. Timing, IR, size and sign-off
figures come from `signoff run` (`runs/signoff.csv`), and the rest from our own scripts on the
final database. Figures that touch the SRAMs rest on their typical-only views and are estimates.

Release 1.3's figures are from run g1125a (`runs/g1125a.rst`), the grade's stages built in the
working build from the scripts of `a7241fb` with its sign-off record committed in `7dc440d`.
Run release6 (`runs/release6.rst`) confirmed them with `make release` of `7dc440d` in a clean
clone beside the locked limits, from an empty `build/` with no commit pulled in between stages,
and its final DEF and views equal run g1125a's. Release 1.3 is judged against the same limits at
888.9 ps, with the macros' power for IR scaled by 1.125 (`signoff/tical_1125.limits.toml`). The
ECO rows apply to release 1.2 alone.

| Target | Limit | Release 1.1 | Release 1.2 | Release 1.3 |
| --- | --- | --- | --- | --- |
| Setup at SS, `func` and `shift` | slack at least 0 | +32.5 ps and +545.8 ps (release2) | +32.1 ps and +572.4 ps (eco7) | +19.2 ps and +478.9 ps at 888.9 ps (g1125a) |
| Hold, both modes | at least +8 ps at FF | +13.5 ps at FF, +42.3 ps at SS (release2) | +15.7 ps at FF (eco7) | +10.5 ps at FF, +31.6 ps at SS (g1125a) |
| `core_clk` insertion and skew at SS | at most 350 ps and 80 ps | 270.4 ps and 36.0 ps (release2) | 270.5 ps and 36.0 ps (eco7) | 272.9 ps and 39.5 ps (g1125a) |
| ADC clocks insertion and skew | at most 350 ps and 80 ps | 77.6 and 77.2 ps, 3.8 and 4.7 ps (release2) | 77.6 and 77.2 ps, 3.8 and 4.7 ps (eco7) | 78.5 and 77.8 ps, 6.5 and 5.4 ps (g1125a) |
| Region gates from the `core_clk` pin | at most 120 ps | 31.4 to 57.4 ps (release2) | 31.4 to 57.4 ps (eco7) | 31.5 to 57.3 ps (g1125a) |
| Gate enables at SS in `func` | setup met, no exception | 379.0 ps worst (release2) | 367.3 ps worst (eco7) | 268.6 ps worst, 239.4 ps at the clock stage (g1125a) |
| Idle standard-cell power | at most 15% of full load | 7.66% (release2) | 7.63% (eco7) | 7.61% (g1125a) |
| SLVT share | at most 25% of instances | 0% (release2) | 0% (eco7) | 0.02%, 10 cells (g1125a) |
| Static IR drop | at most 3% per rail | 1.61% VDD, 1.51% VSS (release2) | 1.61% (eco7) | 1.81% (g1125a) |
| ADC input to corrected output | at most 15 core cycles | 12, at most 14 over every bench run (release2) | 12, at most 14 (eco7) | 12, at most 15 over every bench run (g1125a) |
| Throughput | 8 samples per cycle | 8.000 (release2) | 8.000 (eco7) | 8.000 (g1125a) |
| Size | about 50,000 placed instances, nine macros | 47,518 placed (release2) | 49,844 cells from synthesis (eco7) | 47,896 placed, 49,844 cells from synthesis (g1125a) |
| Die and utilization | at most 20,290 um2, 48% at the floorplan | 20,175.8 um2, 48.06% (release2) | 20,175.8 um2, outline unchanged (eco7) | 20,175.8 um2, **48.18%, missed** (g1125a) |
| Outline, pins, pin order, layers and macros | release 1.1's, a drop-in | | unchanged (eco7) | equal to release 1.1's (drop-in check, g1125a and release6) |
| Scan chains | at most 500 flops | 12 chains of 55 to 459 (release2) | 12 chains of 55 to 461 (eco7) | 12 chains of 55 to 460 (g1125a) |
| Hold buffers on scan paths | at most 250 | 111 of 858 (release2) | none added (eco7) | 109 and 7 mixed, of 841 (g1125a) |
| Cells without a load | none | none (release2) | none (eco7) | none (g1125a) |
| Control outputs after reset | all known | all known (release2) | all known, ID version 2 (eco7) | all known, ID version 2 (g1125a) |
| ECO start cells moved | none | | 0 moved, 0 resized, 99 removed under `except` (eco7) | |
| ECO cells added | at most 400 | | 336 (eco7) | |
| ECO nets rerouted | at most 961 (2% of 48,068) | | 871 (eco7) | |
| ECO ports, pins, outline, placement, clock tree and M7 | unchanged | | unchanged (eco7) | |
| Sign-off, both modes | SIGNOFF PASS | 29 passed with `--record`, 30 with `--release` (release2) | 30 passed with `--record` (eco7) and with `--release` (release5) | 29 passed with `--record` (g1125a), 30 with `--release` (release6) |

Release 1.4's figures are from run lp6 (`runs/lp6.rst`) in the working build on 8 threads: run
lp5's stages to the hold ECO, built from an empty folder at `4727223`, the clock trim of
`cbc9bed`, and the final stage, views and sign-off record of `64f8bb4`. Release 1.2's figures
beside them are from the same commands on release 1.2's final database (run r12_power for power,
`runs/power_release12.rst`; run eco7 for the rest). Run release7 (`runs/release7.rst`) made
release 1.4 by `make release` of `2cb3e16` in a clean clone beside the locked limits, and its
final database and views equal run lp6's.

| Target | Limit | Release 1.2 | Release 1.4 (lp6) | Release 1.5 (lp8) |
| --- | --- | --- | --- | --- |
| Standard-cell power at full load (TT, `func`, busy window) | at most 90% of release 1.2's, 19.642 mW | 21.825 mW (r12_power) | **19.609 mW, 89.8%** (`make power-compare`, `runs/lp6_power.txt`) | **19.710 mW, 90.3%, missed** (`runs/lp8_power.txt`) |
| Sign-off total and macros | reported | 54.421 and 32.596 mW | 52.202 and 32.593 mW | 52.301 and 32.592 mW |
| Standard-cell leakage at TT and SS | reported | 0.0270 and 0.2762 mW | 0.0260 and 0.2642 mW | 0.0261 and 0.2651 mW |
| Standby standard-cell power and idle ratio | at most release 1.2's 1.663 mW; at most 15% | 1.663 mW; 7.63% | 1.356 mW; 6.92% (`make lp-standby`, idle stretch at TT on the final netlist) | 1.473 mW; 7.48% |
| Hold buffers | at most 430, at most 250 on scan paths | 858, 108 and 3 mixed on scan paths | 410, 112 and 3 mixed on scan paths | 408, 104 and 2 mixed on scan paths |
| `core_clk` skew and insertion at SS, SRAMs included | at most 80 and 350 ps | 36.0 and 270.5 ps (eco7) | 56.5 and 271.6 ps: flops spread 37.5 ps (budget 40), SRAMs 23.4 to 35.9 ps ahead of the median flop (budget 40) | 56.8 and 273.7 ps: flops spread 38.3 ps, SRAMs 20.9 to 37.8 ps ahead of the median flop |
| ADC clocks insertion and skew at SS | at most 350 and 80 ps | 77.6 and 77.2 ps, 3.8 and 4.7 ps | 105.4 and 103.7 ps, 56.0 and 54.3 ps with the FIFO write clocks 53.8 and 53.1 ps early | 103.6 and 116.9 ps, 54.5 and 46.5 ps with the FIFO write clocks 53.2 and 45.0 ps early |
| Setup at SS; hold at FF | at least 0; at least +8 ps | +32.1 ps; +15.7 ps (eco7) | +27.4 ps in `func`, +565.0 ps in `shift`; +13.8 ps | +27.5 ps in `func`, +575.3 ps in `shift`; +11.5 ps |
| Region gates; gate enables at SS | within 120 ps; met, no exception | 31.4 to 57.4 ps; 367.3 ps | 31.1 to 77.3 ps; 313.0 ps, no exception | 31.6 to 77.6 ps; 278.9 ps, no exception |
| SLVT cells | 0 | 0 | 0 (`make lp-slvt-none`) | 0 |
| Static IR drop | at most 3% per rail | 1.61% | 1.60% VDD, 1.51% VSS | 1.60% VDD, 1.51% VSS |
| Latency and throughput | at most 15 cycles, 8 samples per cycle | 12, at most 14; 8.000 | 12, at most 14; 8 | 12, at most 14; 8 |
| Scan chains | at most 500 flops, each flushed | 12 of 55 to 461 | 12 of up to 460, each flushed in exactly its length | 12 of 55 to 460, each flushed in exactly its length |
| Outline, pins and macros | release 1.1's | unchanged | equal to release 1.1's (drop-in check) | equal to release 1.1's (drop-in check) |
| Die and utilization | 20,290 um2, 48% at the floorplan | 20,175.8 um2 | 20,175.8 um2, **48.18%, missed** (as release 1.3) | 20,175.8 um2, **48.20%, missed** |
| Sign-off | `SIGNOFF PASS` | 30 passed with `--release` (release5) | 29 passed with `--record` (lp6), 30 with `--release` (release7) | 29 passed with `--record` (lp8), 30 with `--release` (release8) |

Release 1.5's figures are from run lp8 (`runs/lp8.rst`) in the working build on 8 threads, with
synthesis and the stages to routing at `e748688`, the ECO stages to GDS at `bc3b320`, and the
views and sign-off record committed in `62fcaa0`. Its netlist is release 1.2's with the repaired
controller spliced in (49,878 cells, 34 more than release 1.2's). Its cells draw 19.710 mW, 90.3%
of release 1.2's, 68 uW over the target: R0's clock root drives its four branches across the die
through four BUFx24 repeaters, and the trunk and branches draw 0.100 mW more than release 1.4's.
The miss is listed, and `make release` compares the power with `make power-compare-listed`,
which passes that miss alone. Run lp7 (`runs/lp7.rst`), the repaired copy synthesized as a whole,
drew 91.2% and missed two clock budgets.

## Tools

The project needs the installed `signoff` command, which gives the sign-off verdict, and OpenROAD,
OpenSTA, Yosys with its slang front end, OpenROAD-flow-scripts (`$FLOW_HOME`, with the ASAP7 kit
in `$FLOW_HOME/platforms/asap7`), Verilator, Icarus Verilog, KLayout (with the klayout module of
`$PYTHON_EXE` for the ECO's pictures) and Python 3 with docutils. Build output goes to `build/`,
which may be a link to a scratch folder.

## Make targets

A stage runs again only when the content of its inputs changes.

| Command | What it does |
| --- | --- |
| `make ci` | the test command: function checks with mutants for three configurations (release 1.1's RTL with coverage, the ECO's patched copy, and the repaired copy of release 1.5), the mutant proofs of both releases with their self-tests, flow through stitching, floorplan and constraint checks, `signoff --early`, own checks, and the 1,125 MHz grade and the low-power flow each through stitching with its floorplan rules, utilization, drop-in check and `signoff --early`, the latter with the netlist splice's cases |
| `make place`, `make final`, `make views` | release 1.1's database to detailed placement, to GDS, and its hand-off views in `build/views` |
| `make eco-copy`, `make eco-synth` | the patched RTL and bench in `build/eco/over_range/src`, and its synthesis with the frozen script |
| `make signoff` | `signoff run --record` on `signoff/tical.toml`, then the own checks and the scan and reset simulations |
| `make release` | release 1.5: its build, views, own checks, `signoff run --release` and the power comparison with release 1.2, after the stage keys of releases 1.1 to 1.3 against `runs/release_keys.txt` (release 1.4 at `2cb3e16`) |
| `make sr-copy`, `make sr-synth`, `make sr-splice-selftest` | the repaired RTL and bench in `build/eco/short_reset/src` (the over-range copy with the patches of `eco/short_reset/`); its synthesis with the frozen script and the repaired controller spliced into release 1.2's netlist; and the splice's cases in `tests/cases/splice` |
| `make release-1.3` | release 1.3: the grade, its views, its own checks and `signoff run --release` |
| `make grade-NAME` | target NAME of the release 1.1 flow in the grade's own make and folder (`build/grade_1125`), for example `grade-route`, `grade-final`, `grade-slvt-share` |
| `make grade-views`, `make grade-commit-views`, `make grade-signoff` | the grade's views, their copy into `views/tical_1125/`, and `signoff run --record` on `signoff/tical_1125.toml` with the grade's own checks |
| `make ci-grade`, `make grade-drop-in-check-selftest`, `make grade-utilization` | the grade through stitching with its floorplan rules, the drop-in check against release 1.1's floorplan (run `make floorplan` first), and the utilization's listed miss |
| `make release-keys-check`, `make release-keys-selftest` | the stage keys of releases 1.1 and 1.3 and of release 1.2's synthesis against the recorded ones, and the check on a changed key |
| `make lp-NAME` | target NAME of the release 1.1 flow in the low-power flow's own make and folder (`build/low_power`), for example `lp-place`, `lp-cts`, `lp-final`, on the repaired netlist |
| `make lp-views`, `make lp-commit-views`, `make lp-signoff`, `make lp-own` | the low-power flow's views, their copy into `views/low_power/`, `signoff run --record` on `signoff/tical_low_power.toml` with its own checks, and the own checks alone |
| `make ci-lp`, `make ci-function-short-reset` | the low-power flow through global placement and stitching, with its floorplan rules, utilization, drop-in check and `signoff --early`; and `signoff --only lock,design,bench,mutants` on the repaired copy |
| `make power-compare`, `make power-compare-listed`, `make power-compare-selftest`, `make power-base` | the cell power of a sign-off run against release 1.2's (`runs/power_release12.json`), the same with a miss of the 90% target listed, the comparison's bad inputs, and the summary's regeneration from release 1.2's sign-off run |
| `make macro-offset`, `make hold-loss` | the SRAM clocks' offset from their flops at SS and FF, and the hold slack lost from the clock stage to extraction by endpoint class (`-selftest` adds the bad inputs) |
| `make commit-views` | copy the current run's text views into `views/` |
| `make check-views`, `make pin-map`, `make hold-buffer-count`, `make unloaded-cells` | own checks on the current build (`-selftest` adds the bad inputs) |
| `make mutant-proofs`, `make mutant-proofs-over-range` | proofs behind two surviving mutants of release 1.1 and four of release 1.2 (`-selftest` runs them where they must fail) |
| `bash tb/run.sh` | the bench's ten runs on release 1.1's RTL (`build/eco/over_range/src/tb/run.sh` runs the patched bench's twelve, and `build/eco/short_reset/src/tb/run.sh` the repaired bench's twelve, of which `reset_core` and `reset_apb` go on into `short_reset` and `short_reset_apb`) |

CI (`.ci/run`, which runs `make ci`) passed on a clean clone of `45810ce` with an empty HOME in
about 17 min (`ci: 10 passed, 0 failed`) on an otherwise idle machine, on `62fcaa0` in
15 min 27 s (`ci: 10 passed, 0 failed`) beside run release8 and run lp9's clock stage, each on 8
threads, and on `bc3b320` in 19 min 35 s beside run lp8 and a clean-clone release of `bc3b320`
that was stopped in its ECO stage.
Later commits change documents only. The CI on `e748688` failed only `ci-lp`, whose utilization
check still expected run lp7's 48.60%. For time CI builds the 1,125 MHz grade and the low-power
flow only through global placement and stitching, each with its floorplan rules, utilization,
drop-in check and `signoff --early`, and leaves their clock trees, routing and sign-off to `make
release-1.3` and `make release`. The power comparison's self-test runs in CI on the committed
summary of release 1.2 alone. `make macro-offset-selftest` and `make hold-loss-selftest` stay
out of CI, because they read routed databases (release 1.2's and a clock stage's) that CI does
not build; release 1.2's ECO stages and their checks are outside CI since release 1.5.

## Open items

Release 1.2 is signed off. Releases 1.3 and 1.4 passed sign-off under the release bars in runs
release6 and release7, but they are not signed off, because their floorplans miss the 48%
starting utilization, which stands in `signoff/pending`. Release 1.5, the short-reset repair,
misses the same target at 48.20% and the project's 90% power target at 90.3% (run lp8). The items
below bind releases 1.3 to 1.5. The grade's own are told in `runs/g1125a.rst`, and the others,
with every open item of releases 1.1 and 1.2, in `runs/history.rst`.

- The floorplan starts at 48.18% against 48% within 0.13 points (run g1125a), because release 1.2's netlist is 23.4 um2 larger than release 1.1's and the outline stays release 1.1's. `make grade-utilization` holds the check to that figure, and only a smaller netlist or another outline would close it.
- At 888.9 ps the bench's `phase` test sees 15 cycles of latency, the limit, since its ADC clock offsets of up to 1.5 ns exceed one core period. Every other run sees at most 14.
- The grade's bench and idle-power simulation run at 10 fs, because at 1 ps the 444.45 ps half period drifts from the bench's own cycle counts.
- The SLVT pass after the clock tree estimated clock wires with the platform's default resistance rather than the clock stage's M5 setting, so it swapped 8 cells where the clock stage's own figures asked for fewer. It stays: `grade/slvt.tcl` is keyed into every grade stage from detailed placement on, so the fix would change release 1.3's recorded stage keys.
- The grade's clock report times the shift mode with release 1.1's shift constraints, which differ only in the crossings' bounds.
- The grade keeps release 1.2's netlist, which was synthesized against the 1 GHz constraints, and sign-off notes that those are not among the grade's modes.
- Four of 25 hand-written mutants of release 1.2's new logic survive its bench, which the grade uses unchanged. `make mutant-proofs-over-range` proves three of them equivalent at the ports and the fourth different only where the specification accepts either value.
- Releases 1.1 to 1.4 carry the short-reset fault; release 1.5 repairs it. Its cells draw 19.710 mW, 90.3% of release 1.2's, against at most 90% (run lp8, `runs/lp8_power.txt`). The clock stage feeds R0's four branches through four BUFx24 repeaters, picked at the largest size whatever their load, and keeps R0's root at BUFx24 behind them. A trial with those five at BUFx8 (run lp9, stopped after its clock stage) drew 26 uW less on the clock stage's database, a third of the miss (`runs/lp8.rst`), and was not adopted.
- The short-reset repair counts on every clock running at its rate while `rst_n` is asserted and released, as the integration notes require: the pointers are trusted from the sixth `core_clk` edge after the rise because each writer takes its reset value within one period. A half-bank clock that stops across a reset is outside the repair.
- The register port's synchronizers were checked against short `rst_n` and `presetn` pulses by `short_reset_apb` and by reading the RTL, and left as they are. The `pclk` side takes `core_ready` through a synchronizer that may still hold a sample from before the reset, which is harmless only because the core is ready again before the third `pclk` edge after `rst_n` rises at the rated clocks. For a pulse of a few tens of picoseconds the core side's first sample of the request toggle after the reset could be metastable, which RTL simulation cannot show.
- Release 1.4's floorplan starts at 48.18% and release 1.5's at 48.20% (`signoff/pending`, row `tical_low_power-utilization`), on release 1.1's outline.
- The ECO stages of the low-power flow route in a session of their own and run again when the router stops on a pin without an access point (DRT-1231), with the wires around that pin taken off. In run lp8 the ECO round stopped so on a flop more than 30 um from any new cell, and why the router found no access there was not found out. Release 1.2's ECO stages keep their single route.
- Release 1.2's ECO stages and their checks (the netlist comparison's cases, the repair's marker reader, the frozen exceptions) are outside the build and CI; they run at `2cb3e16`. `make macro-offset-selftest-late` reads release 1.2's final database, which only those stages build.
- Release 1.4's clock trim is a fix after routing: routing left FIFO a's read clock 63.5 ps ahead of the median flop at SS (skew 84.1 ps with the SRAMs), and the trim adds 4 delay buffers planned from the extracted offsets and a buffer delay measured in run lp5. The clock stage's planned offset does not hold through routing on that pin, and the fix comes after routing rather than in the clock stage.
- Release 1.4 keeps the 26 ps hold margin at the SRAM pins, and the margin was not derived again from `make hold-loss` on this database. No routed sizing stage was built, since sizing by slack saved about nothing at placement, so the refusal test of such a stage does not exist.
- `lowpower/cts.tcl` and `lowpower/stitch.tcl` start as copies of release 1.1's scripts, because those scripts' keys are recorded for releases 1.1 to 1.3.
- The hold buffer count is a report, not a gate. `make hold-buffer-count` prints its verdict against 250 buffers on scan paths and fails only when it cannot run.
