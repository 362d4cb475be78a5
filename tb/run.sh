#!/usr/bin/env bash
# Build the testbench with Verilator and run every scenario; exits non-zero unless each ends with BENCH PASS.
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

out=build/bench
tests=(workload swap capture startstop reset_core reset_apb apb phase trim standby)
period_ns=1.0
jobs=${JOBS:-4}

mkdir -p "$out/models"
rm -rf "$out/home"
mkdir -p "$out/home"
export HOME=$root/$out/home

# Kit RAM models OR new data into old, so the bench uses corrected ones.
for ram in fakeram_256x64:64 fakeram7_256x32:32; do
  name=${ram%%:*}
  bits=${ram##*:}
  cat > "$out/models/$name.v" <<EOF
module $name (rd_out, addr_in, we_in, wd_in, clk, ce_in);
  output reg [$((bits - 1)):0] rd_out;
  input [7:0] addr_in;
  input we_in;
  input [$((bits - 1)):0] wd_in;
  input clk;
  input ce_in;
  reg [$((bits - 1)):0] mem [0:255];
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in)
        mem[addr_in] <= wd_in;
      rd_out <= mem[addr_in];
    end else begin
      rd_out <= 'x;
    end
  end
endmodule
EOF
done

# The kit has no Verilator model of the LVT clock gate, so the bench uses a latch that is open while CLK is low, ANDed with CLK.
cat > "$out/models/ICGx2_ASAP7_75t_L.v" <<'EOF'
module ICGx2_ASAP7_75t_L (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA;
  input SE;
  input CLK;
  reg enable_latched;
  always @(CLK or ENA or SE)
    if (!CLK)
      enable_latched = ENA | SE;
  assign GCLK = CLK & enable_latched;
endmodule
EOF

# build
build_start=$(date +%s)
if ! verilator --binary --timing --timescale 1ns/1ps \
      -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
      -DFUNCTIONAL --x-initial unique --x-assign unique \
      --top-module tical_tb --Mdir "$out/obj" -o bench -j "$jobs" -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
      -Irtl rtl/*.sv macros/*.sv "$out"/models/*.v tb/tical_tb.sv > "$out/build.log" 2>&1; then
  grep -m 5 '%Error' "$out/build.log"
  echo "bench build failed, see $out/build.log"
  exit 1
fi
echo "built in $(( $(date +%s) - build_start )) s"

# runs, side by side
run_start=$(date +%s.%N)
for test in "${tests[@]}"; do
  "$out/obj/bench" +verilator+seed+1 "+test=$test" "+period_ns=$period_ns" > "$out/run.$test.log" 2>&1 &
done
wait
run_end=$(date +%s.%N)

failed=0
total_cpu=0
for test in "${tests[@]}"; do
  log=$out/run.$test.log
  last=$(sed -n '/^- .*Verilog \$finish/q;p' "$log" | grep -v -e '^FIGURE ' -e '^- ' -e '^[[:space:]]*$' | tail -n 1)
  cpu=$(sed -n 's/^- Verilator: .*cpu \([0-9.]*\) s.*/\1/p' "$log" | tail -n 1)
  total_cpu=$(echo "$total_cpu + ${cpu:-0}" | bc)
  if [ "$last" != "BENCH PASS" ] || grep -q -e 'BENCH FAIL' -e '%Error' -e '%Fatal' "$log"; then
    failed=$((failed + 1))
    printf '%-11s FAIL  %s\n' "$test" "$(grep -m 1 'BENCH FAIL' "$log" || echo "$last")"
  else
    printf '%-11s PASS  %s s  %s\n' "$test" "${cpu:-?}" "$(grep '^FIGURE' "$log" | tr '\n' ' ')"
  fi
done
printf 'runs: %d, failed: %d, cpu %s s, wall %.1f s\n' "${#tests[@]}" "$failed" "$total_cpu" "$(echo "$run_end - $run_start" | bc)"
[ "$failed" -eq 0 ]
