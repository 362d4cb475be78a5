#!/usr/bin/env bash
# Netlist comparison cases for the functional ECO
set -euo pipefail

old=$1
source=$2
work=$3
cases_to_run=${4:-all}
cases=$(dirname "$0")
compare=$cases/../../eco/over_range/netlist_patch.py
mkdir -p "$work"

lib_dir=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM
liberty=()
for vt in RVT LVT; do
  for group in AO INVBUF OA SIMPLE SEQ; do
    liberty+=("$lib_dir"/asap7sc7p5t_${group}_${vt}_SS_*.lib*)
  done
done
for macro in fakeregfile_64x64 fakeram_256x64 fakeram7_256x32; do
  liberty+=("$lib_dir/$macro.lib")
done

run() {
  python3 "$compare" --old "$old" --new "$2" --liberty "${liberty[@]}" \
    --out "$work/$1.json" --report "$work/$1.txt" > "$work/$1.log" 2>&1 \
    || { tail -n 20 "$work/$1.log"; echo "FAIL comparison of $1"; exit 1; }
}

# Unchanged RTL gives an empty plan
run unchanged "$source"
python3 - "$work/unchanged.json" <<'EOF'
import json, sys
summary = json.load(open(sys.argv[1]))["summary"]
counts = {key: summary[key] for key in ("changed", "new", "removed", "cells_to_copy", "cells_to_remove")}
if any(counts.values()):
    sys.exit("FAIL unchanged netlist gives %s" % counts)
print("PASS unchanged netlist, %d roots equal" % summary["unchanged"])
EOF

# One gate damaged
python3 "$cases/eco_patch_damaged.py" "$source" "$work/damaged.v"
run damaged "$work/damaged.v"
python3 "$cases/eco_patch_damaged.py" "$source" --check "$work/damaged.json"

# Register added, removed and renamed, output inverted
# The output's new driver is joined at the port's own buffer, which a
# database gets only at the clock stage, so a placed database stops here.
if [ "$cases_to_run" = placed ]; then
  echo "SKIP new_register: the database has no output buffers before the clock stage"
  exit 0
fi
python3 "$cases/eco_patch_new_register.py" "$source" "$work/new_register.v"
run new_register "$work/new_register.v"
python3 "$cases/eco_patch_new_register.py" --check "$work/new_register.json"
