#!/usr/bin/env bash
# Scan shift simulation of the stitched tical netlist in Icarus Verilog
# usage: scripts/scan_shift_sim.sh NETLIST | --selftest NETLIST
# NETLIST is a flat Verilog netlist, or an OpenROAD database to write one from.
set -u -o pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

out=build/scan_sim
label=${1:-}

fail() {
  echo "SCAN SHIFT FAIL ($label): $*"
  exit 1
}

usage() {
  echo "usage: scripts/scan_shift_sim.sh NETLIST | --selftest NETLIST"
  exit 2
}

# Self-test on broken copies
# The unbroken netlist must pass. Each copy changes one flop in the middle of
# the first core_clk chain and must fail with the message named here: an open
# scan input, a flop moved to another clock and a flop moved to another
# region's gate are seen in the netlist, and a scan enable tied low only in
# simulation.
selftest_case() {
  local name=$1 netlist=$2 flop=$3 edit=$4 expected=$5
  local copy=$out/selftest/$name.v
  FLOP=$flop perl -0pe "$edit" "$netlist" > "$copy"
  if cmp -s "$netlist" "$copy"; then
    echo "selftest $name: the edit did not apply to $flop"
    return 1
  fi
  if "$0" "$copy" > "$out/selftest/$name.log" 2>&1; then
    echo "selftest $name: the broken copy passed"
    return 1
  fi
  if ! grep -q "$expected" "$out/selftest/$name.log"; then
    echo "selftest $name: the broken copy failed without \"$expected\""
    tail -n 3 "$out/selftest/$name.log"
    return 1
  fi
  echo "selftest $name: $(grep -m 1 "$expected" "$out/selftest/$name.log")"
}

if [ "$label" = "--selftest" ]; then
  label=selftest
  netlist=${2:-}
  [ -n "$netlist" ] || usage
  mkdir -p "$out/selftest"
  "$0" "$netlist" > "$out/selftest/base.log" 2>&1 || fail "the unbroken netlist does not pass, see $out/selftest/base.log"
  echo "selftest base: $(tail -n 1 "$out/selftest/base.log")"

  report=$(sed -n 's/^chain report: //p' "$out/selftest/base.log")
  netlist=$(sed -n 's/^netlist: //p' "$out/selftest/base.log")
  read -r chain length region < <(awk '$1 == "chain" && $3 == "core_clk" && $4 >= 3 { print $2, $4, $5; exit }' "$report")
  [ -n "${chain:-}" ] || fail "no core_clk chain of three flops or more in $report"
  flop=$(awk -v chain="$chain" -v middle=$((length / 2)) '
    $1 == "chain" { inside = ($2 == chain); position = 0; next }
    inside && ++position == middle { print $1; exit }
  ' "$report")
  echo "selftest flop: $flop, in chain $chain of $length"

  failed=0
  pattern='(\s\\?\Q$ENV{FLOP}\E\s+\((?:(?!;).)*?'
  selftest_case open_scan_input "$netlist" "$flop" "s/$pattern\.SI\()[^()]*\)/\${1}selftest_open)/s" "ERROR: chain $chain is broken" || failed=1
  selftest_case second_clock "$netlist" "$flop" "s/$pattern\.CLK\()[^()]*\)/\${1}pclk)/s" "ERROR: chain $chain is clocked by" || failed=1
  selftest_case scan_enable_low "$netlist" "$flop" "s/$pattern\.SE\()[^()]*\)/\${1}1'b0)/s" "ERROR chain $chain: scan_out" || failed=1
  # the same flop clocked from another region's gate
  other=gate_r2
  [ "$region" != gate_r2 ] || other=gate_r1
  other_clock=$(perl -0ne 'print $1 if /\\\Q'"$other"'\E\/icg\s+\((?:(?!;).)*?\.GCLK\(([^()]*)\)/s' "$netlist")
  [ -n "$other_clock" ] || fail "no GCLK net of $other/icg in $netlist"
  OTHER_CLOCK=$other_clock selftest_case other_region "$netlist" "$flop" \
    "s/$pattern\.CLK\()[^()]*\)/\${1}\$ENV{OTHER_CLOCK})/s" "ERROR: chain $chain runs through regions" || failed=1

  [ $failed -eq 0 ] || fail "a broken copy was not caught"
  echo "SCAN SHIFT PASS (selftest)"
  exit 0
fi

netlist=$label
[ -n "$netlist" ] || usage
[ -f "$netlist" ] || fail "$netlist not found"
name=$(basename "$netlist")
name=${name%.*}
work=$out/$name
[[ "$netlist" != $out/selftest/* ]] || work=$out/selftest/$name.work
mkdir -p "$work"

# Tools
for tool in iverilog vvp python3; do
  command -v $tool > /dev/null || fail "$tool is not on PATH"
done
version=$(iverilog -V 2>&1 | sed -n 's/^Icarus Verilog version \([0-9]*\)\..*/\1/p' | head -n 1)
if [ -z "$version" ] || [ "$version" -lt 13 ]; then
  fail "iverilog on PATH is version ${version:-unknown}, and 13 or later is needed"
fi

# Netlist from a database
if [[ "$netlist" == *.odb ]]; then
  command -v openroad > /dev/null || fail "openroad is not on PATH"
  cat > "$work/write_netlist.tcl" <<'EOF'
read_db $::env(SCAN_DB)
# Fill and taps carry no logic and have no simulation model.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if { [$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP} || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]] } {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(SCAN_NETLIST)
EOF
  SCAN_DB=$netlist SCAN_NETLIST=$work/$name.v timeout 900 openroad -exit -no_init "$work/write_netlist.tcl" > "$work/write_netlist.log" 2>&1 ||
    fail "openroad could not write the netlist, see $work/write_netlist.log"
  netlist=$work/$name.v
fi
echo "netlist: $netlist"

# Chains from the netlist
echo "chain report: $work/chains.txt"
timeout 600 python3 tests/scan_sim/trace_chains.py "$netlist" --chains "$work/chains.hex" --report "$work/chains.txt"
status=$?
[ $status -eq 0 ] || fail "the chains in the netlist are not sound"
chains=$(grep -c '' "$work/chains.hex")

# Build
models=$(scripts/sim_cells.sh "$work/cells") || fail "cell models could not be prepared"
mapfile -t sources < <(echo "$netlist"; echo "$models")
if ! timeout 1200 iverilog -g2012 -DSCAN_CHAINS="$chains" -s tical_scan_tb -o "$work/scan_sim.vvp" \
      tests/scan_sim/tical_scan_tb.sv "${sources[@]}" > "$work/build.log" 2>&1; then
  grep -v -e 'ifnone with an edge-sensitive path' -e 'Timing checks are not supported' \
    "$work/build.log" | grep -m 10 -e 'error' -e 'sorry' -e 'Unknown'
  fail "Icarus could not build the simulation, see $work/build.log"
fi

# Shift
timeout 3600 vvp -n "$work/scan_sim.vvp" +chains="$work/chains.hex" > "$work/sim.log" 2>&1
status=$?
grep -e '^ERROR' -e '^chain ' "$work/sim.log"
[ $status -eq 124 ] && fail "the simulation timed out"
[ $status -eq 0 ] || fail "vvp exited with status $status, see $work/sim.log"
if ! grep -q '^SCAN SHIFT PASS$' "$work/sim.log"; then
  result=$(sed -n 's/^SCAN SHIFT FAIL: //p' "$work/sim.log")
  fail "${result:-no result line}, see $work/sim.log"
fi
echo "SCAN SHIFT PASS ($label)"
