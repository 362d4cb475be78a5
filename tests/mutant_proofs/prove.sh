#!/usr/bin/env bash
# Formal proofs behind surviving mutants; usage: prove.sh [--rtl DIR] [--out DIR] PROOF...
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
here=$root/tests/mutant_proofs
rtl=
out=$root/build/mutant_proofs
pdr_seconds=${PDR_SECONDS:-600}

while [ $# -gt 0 ]; do
  case $1 in
    --rtl) rtl=$(cd "$2" && pwd); shift 2 ;;
    --out) mkdir -p "$2"; out=$(cd "$2" && pwd); shift 2 ;;
    *) break ;;
  esac
done
if [ $# -eq 0 ]; then
  echo "usage: prove.sh [--rtl DIR] [--out DIR] drain|standby|standby_test_mode|trim_flag|trim_flag_test_mode|clear_window ..."
  exit 2
fi

# proof name: checker file and whether test_mode may rise
declare -A checker=([drain]=drain_check.sv [standby]=standby_check.sv [standby_test_mode]=standby_check.sv
  [trim_flag]=trim_flag_check.sv [trim_flag_test_mode]=trim_flag_check.sv
  [clear_window]=clear_window_check.sv)
declare -A test_mode_free=([drain]=1 [standby]=0 [standby_test_mode]=1
  [trim_flag]=0 [trim_flag_test_mode]=1 [clear_window]=0)

# Release 1.2's proofs read the patched copy unless --rtl names another. The trim and skew
# outputs are cut to free values, so that the multipliers drop out of the full-scale detects. The
# trim output is cut inside tical_trim, where its own detect reads it.
copy_rtl=$root/build/eco/over_range/src/rtl
data_cut="w:dut.trim.trim_out w:dut.out_data"
declare -A release_1_2=([trim_flag]=1 [trim_flag_test_mode]=1 [clear_window]=1)

proved=0
failed=0
for name in "$@"; do
  if [ -z "${checker[$name]:-}" ]; then
    echo "UNDECIDED $name: no such proof"
    failed=$((failed + 1))
    continue
  fi
  work=$out/$name
  rm -rf "$work"
  mkdir -p "$work"
  proof_rtl=${rtl:-$root/rtl}
  cut_data=
  if [ -n "${release_1_2[$name]:-}" ]; then
    proof_rtl=${rtl:-$copy_rtl}
    cut_data="cutpoint $data_cut"
  fi

  # The status outputs of ctrl, coef and capture are cut to free values where the register port
  # reads them, which only widens what the port can see. The macros are cut the same way.
  cat > "$work/model.ys" <<YOSYS
read_verilog -sv $here/macro_stubs.v
read_slang --top tical $proof_rtl/*.sv $root/tests/models/ICGx2_ASAP7_75t_L.sv $here/${checker[$name]}
read_verilog -formal $here/tical_proof.v
chparam -set TEST_MODE_FREE ${test_mode_free[$name]} tical_proof
hierarchy -top tical_proof
proc
flatten
cutpoint -blackbox
cutpoint w:dut.running w:dut.locked w:dut.slip w:dut.load_busy w:dut.active_set w:dut.coef_acknowledge w:dut.coef_rdata w:dut.cap_armed w:dut.cap_done w:dut.capture_acknowledge w:dut.capture_rdata
$cut_data
delete -output
opt_clean
memory_nordff
clk2fflogic
opt_clean
setundef -undriven -anyseq
opt -full
techmap
opt -fast
memory_map -formal
formalff -clk2ff -ff2anyinit
simplemap
dffunmap
aigmap
opt_clean
select -assert-count 1 t:\$assert
stat
write_aiger -I -B -zinit -map $work/model.aim $work/model.aig
YOSYS

  if ! yosys -q -l "$work/yosys.log" "$work/model.ys" > /dev/null 2>&1; then
    echo "UNDECIDED $name: the model did not build, see $work/yosys.log"
    failed=$((failed + 1))
    continue
  fi

  # PDR either finds an inductive invariant or a counterexample, and a time-out decides nothing.
  # Its own -T limit is not kept on a long frame, so timeout ends it.
  start=$(date +%s)
  timeout "$pdr_seconds" yosys-abc -c "read_aiger $work/model.aig; fold; strash; pdr -v -l -T $pdr_seconds; write_cex -a $work/counterexample.aiw" \
    > "$work/pdr.log" 2>&1
  seconds=$(( $(date +%s) - start ))
  if grep -q '^Property proved' "$work/pdr.log"; then
    mode=low
    [ "${test_mode_free[$name]}" -eq 1 ] && mode=free
    echo "PROVED $name ($seconds s, test_mode $mode, rtl $proof_rtl)"
    proved=$((proved + 1))
  elif frame=$(sed -n 's/^Output 0 of miter .* was asserted in frame \([0-9]*\)\..*/\1/p' "$work/pdr.log") && [ -n "$frame" ]; then
    echo "FAILED $name: counterexample at step $frame, see $work/counterexample.aiw ($seconds s, rtl $proof_rtl)"
    failed=$((failed + 1))
  else
    echo "UNDECIDED $name: no verdict from PDR after $seconds s, see $work/pdr.log"
    failed=$((failed + 1))
  fi
done

echo "mutant proofs: $proved proved, $failed not proved"
[ "$failed" -eq 0 ]
