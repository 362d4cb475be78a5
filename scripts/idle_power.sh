#!/usr/bin/env bash
# Idle-power ratio of tical from the workload run on the routed netlist
# usage: scripts/idle_power.sh [DATABASE] | --selftest [DATABASE]
set -u -o pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

limit_pct=15
idle_cycles=5000
annotated_min_pct=95
threads=${NUM_CORES:-4}
flow_home=${FLOW_HOME:-/opt/orfs/flow}
platform_dir=${PLATFORM_DIR:-$flow_home/platforms/asap7}
kit_models=$platform_dir/verilog/stdcell
func_sdc=${FUNC_SDC:-constraints/tical_func.sdc}
period_ns=${PERIOD_NS:-1.0}
precision=${SIM_PRECISION:-1ps}
case $precision in
  1ps) units_per_ns=1000 ;;
  100fs) units_per_ns=10000 ;;
  10fs) units_per_ns=100000 ;;
  *) echo "IDLE POWER FAIL: simulation precision $precision is not 1ps, 100fs or 10fs"; exit 1 ;;
esac
bench=${BENCH:-tb/tical_tb.sv}

fail() {
  echo "IDLE POWER FAIL: $*"
  exit 1
}

selftest=0
if [ "${1:-}" = "--selftest" ]; then
  selftest=1
  shift
fi
database=${1:-build/flow/final.odb}
[ -f "$database" ] || fail "$database not found"
name=$(basename "$database" .odb)
out=${WORK_DIR:-build/power}/$name
[ $selftest -eq 1 ] || rm -rf "$out"
mkdir -p "$out"

[ -f "$bench" ] || fail "bench $bench not found"
for tool in openroad verilator awk python3; do
  command -v $tool > /dev/null || fail "$tool is not on PATH"
done
ls "$kit_models"/asap7sc7p5t_SIMPLE_RVT_*.v > /dev/null 2>&1 || fail "no cell models in $kit_models"

# Netlist and parasitics
# The database's names hold '/', which read_saif takes for a hierarchy
# divider, and some buffers share their name with their net, which Verilog
# forbids. Every instance and internal net whose name is not a plain
# identifier, and every net named like an instance, is renamed in a copy, and
# the netlist, the parasitics and the power all come from that copy.
prepare() {
  cat > "$out/prepare.tcl" <<'EOF'
read_db $::env(SOURCE_DB)
set block [ord::get_db_block]

set unrouted 0
foreach net [$block getNets] {
  set pins [expr { [llength [$net getITerms]] + [llength [$net getBTerms]] }]
  if { [$net getSigType] in {SIGNAL CLOCK} && $pins > 1 && [$net getWire] == "NULL" } {
    incr unrouted
  }
}
if { $unrouted > 0 } {
  utl::error FLW 70 "$unrouted nets of $::env(SOURCE_DB) have no routing"
}

foreach inst [$block getInsts] {
  if { ![regexp {^[A-Za-z_][A-Za-z0-9_]*$} [$inst getName]] } {
    $inst rename "cell_[$inst getId]"
  }
}
foreach net [$block getNets] {
  set plain [regexp {^[A-Za-z_][A-Za-z0-9_]*$} [$net getName]]
  if { [llength [$net getBTerms]] == 0 && (!$plain || [$block findInst [$net getName]] != "NULL") } {
    $net rename "net_[$net getId]"
  }
}

set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if { [$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP} || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]] } {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(NETLIST)
write_db $::env(PLAIN_DB)

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(SPEF)
EOF
  SOURCE_DB=$database NETLIST=$out/tical.v PLAIN_DB=$out/plain.odb SPEF=$out/tical.spef PLATFORM_DIR=$platform_dir \
    timeout 3600 openroad -exit -no_init -threads $threads "$out/prepare.tcl" > "$out/prepare.log" 2>&1 ||
    fail "the netlist could not be written, see $out/prepare.log ($(grep -m 1 -e ERROR -e Error "$out/prepare.log"))"
}

# Cell models
# The kit's combinational models are read in place for RVT, and renamed
# copies serve LVT and SLVT. Verilator runs no UDP tables and drops the
# specify blocks that drive the kit flops' delayed_* nets, so flops, latches
# and clock gates get models of our own with the kit's ports. Our clock gate
# and memory models come from tests/models and macros/.
models() {
  local cells=$out/cells
  mkdir -p "$cells"
  own_models=(tests/models/* macros/*.sv)
  own_cells=$(sed -n 's/^module \([A-Za-z0-9_]*\).*/\1/p' "${own_models[@]}" | tr '\n' ' ')

  for vt in L SL; do
    for model in "$kit_models"/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_RVT_*.v; do
      sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$vt/g" "$model" > "$cells/$(basename "$model" .v)_$vt.v"
    done
  done

  for vt in R L SL; do
    local s=_ASAP7_75t_$vt
    for size in x1 x2 x3; do
      echo "module DFFHQN$size$s (output logic QN, input logic D, CLK); always_ff @(posedge CLK) QN <= ~D; endmodule"
      echo "module DFFLQN$size$s (output logic QN, input logic D, CLK); always_ff @(negedge CLK) QN <= ~D; endmodule"
      echo "module DHL$size$s (output logic Q, input logic D, CLK); always_latch if (CLK) Q = D; endmodule"
      echo "module DLL$size$s (output logic Q, input logic D, CLK); always_latch if (!CLK) Q = D; endmodule"
    done
    echo "module DFFHQx4$s (output logic Q, input logic D, CLK); always_ff @(posedge CLK) Q <= D; endmodule"
    echo "module DFFLQx4$s (output logic Q, input logic D, CLK); always_ff @(negedge CLK) Q <= D; endmodule"
    # SETN wins over RESETN, as in the kit's table.
    echo "module DFFASRHQNx1$s (output logic QN, input logic D, RESETN, SETN, CLK);" \
      "always_ff @(posedge CLK or negedge RESETN or negedge SETN)" \
      "if (!SETN) QN <= 1'b0; else if (!RESETN) QN <= 1'b1; else QN <= ~D; endmodule"
    for size in x1 x2 x3 x4; do
      echo "module SDFH$size$s (output logic QN, input logic D, SE, SI, CLK); always_ff @(posedge CLK) QN <= ~(SE ? SI : D); endmodule"
      echo "module SDFL$size$s (output logic QN, input logic D, SE, SI, CLK); always_ff @(negedge CLK) QN <= ~(SE ? SI : D); endmodule"
    done
    for size in x1 x2 x2p67DC x3 x4DC x4 x5 x5p33DC x6p67DC x8DC; do
      echo "module ICG$size$s (output logic GCLK, input logic ENA, SE, CLK); logic open;" \
        "always_latch if (!CLK) open = ENA | SE; assign GCLK = CLK & open; endmodule"
    done
  done | awk -v skip="$own_cells" 'BEGIN { split(skip, names, " "); for (i in names) own[names[i]] = 1 }
    { name = $2; sub(/\(.*/, "", name) } !(name in own)' > "$cells/sequential.v"

  # Activity window: from +power_from_ns the run dumps SAIF to +power_saif,
  # and it ends at +power_to_ns.
  cat > "$cells/power_window.sv" <<'EOF'
`timescale 1ns/1ps
module tical_power_window;
  string file;
  real from_ns;
  real to_ns;

  initial begin
    if ($value$plusargs("power_saif=%s", file)) begin
      if (!$value$plusargs("power_from_ns=%f", from_ns) || !$value$plusargs("power_to_ns=%f", to_ns))
        $fatal(1, "power window without +power_from_ns and +power_to_ns");
      #(from_ns);
      $dumpfile(file);
      $dumpvars(0, tical_tb.dut);
      #(to_ns - from_ns);
      $finish;
    end
  end
endmodule

bind tical_tb tical_power_window power_window ();
EOF
  sed -i "1s|.*|\`timescale 1ns/$precision|" "$cells/power_window.sv"
}

# Netlist simulation
build() {
  local cells=$out/cells
  local sources=("$bench" "$out/tical.v" "$cells"/*.v "$cells/power_window.sv" tests/models/* macros/*.sv
    "$kit_models"/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_RVT_*.v)
  rm -rf "$out/obj"
  if ! timeout 5400 verilator --binary --timing --timescale 1ns/$precision --trace-saif --trace-underscore \
        -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -Wno-SPECIFYIGN \
        -DFUNCTIONAL --x-initial unique --x-assign unique \
        --top-module tical_tb --Mdir "$out/obj" -o bench -j $threads -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
        "${sources[@]}" > "$out/build.log" 2>&1; then
    grep -m 5 '%Error' "$out/build.log"
    fail "the netlist bench did not build, see $out/build.log"
  fi
}

figure() {
  sed -n "s/^FIGURE $1 //p" "$out/workload.log" | tail -n 1
}

check_figures() {
  local key
  for key in busy_start_ns busy_end_ns idle_start_ns idle_end_ns; do
    [[ "$(figure $key)" =~ ^[0-9.]+$ ]] || fail "no FIGURE $key in $out/workload.log"
  done
  awk -v from="$(figure idle_start_ns)" -v to="$(figure idle_end_ns)" -v least=$((idle_cycles - 1)) -v period=$period_ns \
    'BEGIN { exit !((to - from) / period >= least - 0.001) }' || fail "the idle stretch in $out/workload.log is shorter than $idle_cycles cycles"
}

# Full run first, for the pass and the window times, then one run a window.
# Verilator's SAIF counts its duration from time zero and files the time
# before the window as low, so each file gets the window's own length and a
# low time to match.
simulate() {
  timeout 3600 "$out/obj/bench" +verilator+seed+1 +test=workload +period_ns=$period_ns > "$out/workload.log" 2>&1
  grep -q '^BENCH PASS' "$out/workload.log" || fail "the workload run did not pass on the netlist: $(grep -m 1 -e 'BENCH FAIL' -e '%Error' "$out/workload.log")"
  check_figures

  local pids=()
  for window in busy idle; do
    local from to
    from=$(figure ${window}_start_ns)
    to=$(figure ${window}_end_ns)
    timeout 3600 "$out/obj/bench" +verilator+seed+1 +test=workload +period_ns=$period_ns \
      +power_saif="$out/$window.raw.saif" +power_from_ns="$from" +power_to_ns="$to" > "$out/$window.log" 2>&1 &
    pids+=($!)
  done
  for pid in "${pids[@]}"; do
    wait "$pid" || fail "a window run failed, see $out/busy.log and $out/idle.log"
  done

  for window in busy idle; do
    local length
    length=$(awk -v from="$(figure ${window}_start_ns)" -v to="$(figure ${window}_end_ns)" -v scale=$units_per_ns \
      'BEGIN { printf "%d", (to - from) * scale + 0.5 }')
    [ -s "$out/$window.raw.saif" ] || fail "no SAIF from the $window window"
    grep -q "^(TIMESCALE $precision)" "$out/$window.raw.saif" || fail "$window SAIF is not in units of $precision"
    awk -v length_units="$length" '
      function field(name) { match($0, "\\(" name " [0-9]+\\)"); return substr($0, RSTART + 4, RLENGTH - 5) }
      /^\(DURATION / { print "(DURATION " length_units ")"; next }
      /\(T0 [0-9]+\)/ { sub(/\(T0 [0-9]+\)/, "(T0 " (length_units - field("T1") - field("TZ") - field("TX")) ")") }
      { print }' "$out/$window.raw.saif" > "$out/$window.saif"
  done
}

# Standard-cell power at the typical corner
power() {
  local tag=$1 busy_saif=$2 idle_saif=$3
  cat > "$out/power.tcl" <<'EOF'
foreach lib $::env(TYPICAL_LIBS) {
  read_liberty $lib
}
read_db $::env(PLAIN_DB)
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
read_saif -scope tical_tb/dut $::env(SAIF)
report_activity_annotation
report_power -digits 5 > $::env(REPORT)
EOF
  local libs="" group vt
  for group in AO INVBUF OA SIMPLE SEQ; do
    for vt in RVT LVT SLVT; do
      local lib
      lib=$(ls "$platform_dir"/lib/NLDM/asap7sc7p5t_${group}_${vt}_TT_nldm_*.lib* 2> /dev/null | sort | head -n 1)
      [ -n "$lib" ] || fail "no TT Liberty for $group $vt"
      libs+="$lib "
    done
  done
  libs+=$(ls "$platform_dir"/lib/NLDM/{fakeregfile_64x64,fakeram_256x64,fakeram7_256x32}.lib | tr '\n' ' ')
  local pids=() half=$(( threads > 1 ? threads / 2 : 1 ))
  for window in busy idle; do
    local saif=$busy_saif
    [ $window = idle ] && saif=$idle_saif
    TYPICAL_LIBS=$libs PLAIN_DB=$out/plain.odb SPEF=$out/tical.spef FUNC_SDC=$func_sdc SAIF=$saif REPORT=$out/$tag.$window.power \
      timeout 3600 openroad -exit -no_init -threads $half "$out/power.tcl" > "$out/$tag.$window.log" 2>&1 &
    pids+=($!)
  done
  for pid in "${pids[@]}"; do
    wait "$pid" || fail "report_power failed, see $out/$tag.busy.log and $out/$tag.idle.log"
  done
}

# Sum of the standard-cell groups in one report, in mW
standard_cells() {
  awk '$1 ~ /^(Sequential|Combinational|Clock)$/ { sum += $5; groups++ }
    END { if (groups != 3) exit 1; printf "%.4f", sum * 1000 }' "$1"
}

report() {
  local tag=$1
  check_figures
  echo "database $database"
  echo "netlist $out/tical.v"
  echo "corner TT, parasitics extracted with rcx_patterns.rules, activity from SAIF of the workload run"
  echo "core period $period_ns ns"
  for window in busy idle; do
    echo "window $window $(figure ${window}_start_ns) $(figure ${window}_end_ns) ns"
  done
  for window in busy idle; do
    local annotated
    annotated=$(awk '/^Annotated .* pin activities/ { table = 1; next }
      table && $1 == "unannotated" { if (total + $2 > 0) printf "%.2f", 100 * total / (total + $2); exit }
      table && NF == 2 { total += $2 }' "$out/$tag.$window.log")
    [ -n "$annotated" ] || fail "no activity annotation summary in $out/$tag.$window.log"
    awk -v value="$annotated" -v least=$annotated_min_pct 'BEGIN { exit !(value >= least) }' ||
      fail "only $annotated% of the pins have activity from the $window SAIF"
    echo "annotated_pct $window $annotated"
    awk -v window=$window '$1 ~ /^(Sequential|Combinational|Clock|Macro|Pad|Total)$/ && NF == 6 {
        printf "power_mw %s %s %.4f\n", window, tolower($1), $5 * 1000 }' "$out/$tag.$window.power"
  done
  local busy idle
  busy=$(standard_cells "$out/$tag.busy.power") || fail "no standard-cell groups in $out/$tag.busy.power"
  idle=$(standard_cells "$out/$tag.idle.power") || fail "no standard-cell groups in $out/$tag.idle.power"
  echo "standard_cells_mw busy $busy"
  echo "standard_cells_mw idle $idle"
  echo "Macro power is left out: the ratio counts standard cells only."
  awk -v busy="$busy" -v idle="$idle" -v limit=$limit_pct 'BEGIN {
    if (busy <= 0) { print "IDLE POWER FAIL: no busy power"; exit 1 }
    ratio = 100 * idle / busy
    result = ratio <= limit ? "PASS" : "FAIL"
    printf "idle_ratio_pct %.2f max %d %s\nIDLE POWER %s\n", ratio, limit, result, result
    exit result == "PASS" ? 0 : 1 }'
}

if [ $selftest -eq 0 ]; then
  prepare
  models
  build
  simulate
  power workload "$out/busy.saif" "$out/idle.saif"
  report workload
  exit
fi

# Self-test
# An idle window made from the busy SAIF, toggling at 16% of the busy rate,
# must fail. Leakage and the clock pins that take their rate from the
# constraints do not scale with it, so its ratio can only come out above 16%.
# The normal run's netlist, parasitics and busy SAIF serve if they are newer
# than the database.
if [ ! -s "$out/busy.saif" ] || [ ! -s "$out/tical.spef" ] || [ ! -s "$out/workload.log" ] ||
   [ "$database" -nt "$out/busy.saif" ]; then
  "$0" "$database" > "$out/selftest_base.log" 2>&1
  grep -q '^idle_ratio_pct ' "$out/selftest_base.log" || fail "the normal run gave no ratio, see $out/selftest_base.log"
fi
check_figures
idle_length=$(awk -v from="$(figure idle_start_ns)" -v to="$(figure idle_end_ns)" 'BEGIN { printf "%d", (to - from) * 1000 + 0.5 }')

python3 tests/cases/idle_like_busy.py "$out/busy.saif" "$idle_length" 0.16 "$out/selftest_idle.saif" ||
  fail "the busy-like idle SAIF could not be made"
power selftest "$out/busy.saif" "$out/selftest_idle.saif"
if (report selftest) > "$out/selftest.log" 2>&1; then
  cat "$out/selftest.log"
  fail "selftest: an idle window at 16% of the busy rate passed"
fi
grep -q '^idle_ratio_pct .* FAIL$' "$out/selftest.log" || fail "selftest: the busy-like idle window failed without a ratio, see $out/selftest.log"
echo "selftest: $(grep '^idle_ratio_pct' "$out/selftest.log")"
echo "IDLE POWER SELFTEST PASS: an idle window at 16% of the busy rate fails"
