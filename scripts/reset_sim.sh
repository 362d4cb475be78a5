#!/usr/bin/env bash
# Four-state reset simulation of tical in Icarus Verilog
# usage: scripts/reset_sim.sh rtl [RTL_DIR] | gate NETLIST | --selftest [NETLIST]
# A gate-level NETLIST may also be an OpenROAD database to write one from.
set -u -o pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

kind=${1:-}
label=$kind
out=build/reset_sim

fail() {
  echo "RESET SIM FAIL ($label): $*"
  exit 1
}

usage() {
  echo "usage: scripts/reset_sim.sh rtl [RTL_DIR] | gate NETLIST | --selftest [NETLIST]"
  exit 2
}

# Self-test on broken copies
# The unbroken design must pass and each broken copy must fail the simulation
# itself with the message named here, so a copy that does not build counts as
# a failed self-test. RTL simulation clocks a flop on an X edge, so the region
# gate cases are caught only in a netlist, and they need the synthesized
# netlist, whose hierarchy keeps the names of gate_enable and region_enable.
# The second drops the core reset from R1's gate enable alone, which shows in
# the capture status read after reset.
selftest_case() {
  local name=$1 base=$2 file=$3 edit=$4 expected=$5
  local copy=$out/selftest/$name
  rm -rf "$copy" "$copy.work"
  mkdir -p "$copy"
  if [ -d "$base" ]; then
    cp "$base"/*.sv "$copy/"
  else
    cp "$base" "$copy/"
  fi
  perl -0pi -e "$edit" "$copy/$file"
  if cmp -s "$base/$file" "$copy/$file" 2> /dev/null || cmp -s "$base" "$copy/$file" 2> /dev/null; then
    echo "selftest $name: the edit did not apply to $file"
    return 1
  fi
  if [ -d "$base" ]; then
    "$0" rtl "$copy" > "$copy.log" 2>&1
  else
    "$0" gate "$copy/$file" > "$copy.log" 2>&1
  fi
  if [ $? -eq 0 ]; then
    echo "selftest $name: the broken copy passed"
    return 1
  fi
  if ! grep -q "^ERROR at .*$expected" "$copy.log"; then
    echo "selftest $name: the broken copy failed without \"$expected\""
    tail -n 3 "$copy.log"
    return 1
  fi
  echo "selftest $name: $(grep -m 1 "^ERROR at .*$expected" "$copy.log")"
}

if [ "$kind" = "--selftest" ]; then
  label=selftest
  base=${RTL_DIR:-rtl}
  netlist=${2:-}
  mkdir -p "$out/selftest"
  "$0" rtl "$base" > "$out/selftest/base_rtl.log" 2>&1 || fail "the unbroken RTL in $base does not pass, see $out/selftest/base_rtl.log"
  echo "selftest base: $(tail -n 1 "$out/selftest/base_rtl.log")"

  failed=0
  selftest_case prdata_reset "$base" tical_apb_pclk.sv "s/\n\s*prdata <= '0;//" "prdata .* in reset" || failed=1
  selftest_case state_reset "$base" tical_ctrl.sv "s/if \(reset\)\n\s*state <= STOPPED;\n\s*else\n\s*//" "STATUS reads" || failed=1
  selftest_case id_version "$base" tical_apb_pclk.sv "s/16'h71CA, 8'd1,/16'h71CA, 8'd2,/" "ID reads" || failed=1

  if [ -n "$netlist" ]; then
    [ -f "$netlist" ] || fail "netlist $netlist not found"
    "$0" gate "$netlist" > "$out/selftest/base_gate.log" 2>&1 || fail "the unbroken netlist $netlist does not pass, see $out/selftest/base_gate.log"
    echo "selftest base: $(tail -n 1 "$out/selftest/base_gate.log")"
    selftest_case gate_enable "$netlist" "$(basename "$netlist")" "s/\.enable\(\\\\gate_enable\[(\d)\] \)/.enable(\\\\region_enable[\$1] )/g" "out_valid is x in reset" || failed=1
    selftest_case gate_r1_reset "$netlist" "$(basename "$netlist")" "s/\.enable\(\\\\gate_enable\[1\] \)/.enable(\\\\region_enable[1] )/" "armed while stopped" || failed=1
  fi

  [ $failed -eq 0 ] || fail "a broken copy was not caught"
  echo "RESET SIM PASS (selftest)"
  exit 0
fi

# Tools
command -v iverilog > /dev/null || fail "iverilog is not on PATH"
command -v vvp > /dev/null || fail "vvp is not on PATH"
version=$(iverilog -V 2>&1 | sed -n 's/^Icarus Verilog version \([0-9]*\)\..*/\1/p' | head -n 1)
if [ -z "$version" ] || [ "$version" -lt 13 ]; then
  fail "iverilog on PATH is version ${version:-unknown}, and 13 or later is needed"
fi

# Sources
# The ID register carries TAPS. A netlist is expected to have the RTL default,
# and NETLIST_TAPS names another value.
case "$kind" in
  rtl)
    rtl_dir=${2:-rtl}
    [ -f "$rtl_dir/tical.sv" ] || fail "no tical.sv in $rtl_dir"
    taps=$(sed -n 's/^ *parameter *int *TAPS *= *\([0-9]*\).*/\1/p' "$rtl_dir/tical.sv" | head -n 1)
    chains=$(sed -n 's/^ *localparam *int *SCAN_CHAINS *= *\([0-9]*\).*/\1/p' "$rtl_dir/tical.sv" | head -n 1)
    work=$out/rtl
    [ "$rtl_dir" = rtl ] || work=$rtl_dir.work
    sources=("$rtl_dir"/*.sv macros/*.sv tests/models/*)
    ;;
  gate)
    netlist=${2:-}
    [ -n "$netlist" ] || usage
    [ -f "$netlist" ] || fail "netlist $netlist not found"
    work=$out/gate/$(basename "${netlist%.*}")
    [[ "$netlist" != $out/selftest/* ]] || work=${netlist%.v}.work
    mkdir -p "$work"
    if [[ "$netlist" == *.odb ]]; then
      command -v openroad > /dev/null || fail "openroad is not on PATH"
      cat > "$work/write_netlist.tcl" <<'EOF'
read_db $::env(RESET_SIM_DB)
# Fill and taps carry no logic and have no simulation model.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if { [$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP} || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]] } {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(RESET_SIM_NETLIST)
EOF
      RESET_SIM_DB=$netlist RESET_SIM_NETLIST=$work/netlist.v timeout 900 openroad -exit -no_init "$work/write_netlist.tcl" > "$work/write_netlist.log" 2>&1 ||
        fail "openroad could not write the netlist, see $work/write_netlist.log"
      netlist=$work/netlist.v
    fi
    taps=${NETLIST_TAPS:-$(sed -n 's/^ *parameter *int *TAPS *= *\([0-9]*\).*/\1/p' rtl/tical.sv | head -n 1)}
    chains=$(grep -m 1 -o '\[[0-9]*:0\] *scan_in' "$netlist" | sed 's/\[\([0-9]*\):0\].*/\1/')
    [ -n "$chains" ] && chains=$((chains + 1))
    models=$(scripts/sim_cells.sh "$work/cells") || fail "cell models could not be prepared"
    mapfile -t sources < <(echo "$netlist"; echo "$models")
    ;;
  *)
    usage
    ;;
esac
[ -n "$taps" ] || fail "TAPS not found in tical.sv"
[ -n "$chains" ] || fail "scan chain count not found"

# Build
mkdir -p "$work"
# The register map version that ID must read: 1, or 2 with the over-range ECO
id_version=${ID_VERSION:-1}
if ! timeout 1200 iverilog -g2012 -DTAPS="$taps" -DSCAN_CHAINS="$chains" -DID_VERSION="$id_version" -s tical_reset_tb -o "$work/reset_sim.vvp" \
      tests/reset_sim/tical_reset_tb.sv "${sources[@]}" > "$work/build.log" 2>&1; then
  grep -v -e 'ifnone with an edge-sensitive path' -e 'constant selects in always_' -e 'Timing checks are not supported' \
    "$work/build.log" | grep -m 10 -e 'error' -e 'sorry' -e 'Unknown'
  fail "Icarus could not build the simulation, see $work/build.log"
fi

# Run
timeout 1800 vvp -n "$work/reset_sim.vvp" > "$work/sim.log" 2>&1
status=$?
grep -e '^ERROR' -e '^resets' -e '^ran ' -e 'last unknown' "$work/sim.log"
[ $status -eq 124 ] && fail "the simulation timed out"
[ $status -eq 0 ] || fail "vvp exited with status $status, see $work/sim.log"
if ! grep -q '^RESET SIM PASS$' "$work/sim.log"; then
  result=$(sed -n 's/^RESET SIM FAIL: //p' "$work/sim.log")
  fail "${result:-no result line}, see $work/sim.log"
fi
echo "RESET SIM PASS ($label)"
