#!/usr/bin/env bash
# Cell models for Icarus gate-level simulation, listed one file per line
# usage: scripts/sim_cells.sh WORK_DIR
set -eu -o pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
work=$1
flow_home=${FLOW_HOME:-/opt/orfs/flow}
kit_models=$flow_home/platforms/asap7/verilog/stdcell

if ! ls "$kit_models"/asap7sc7p5t_*_RVT_*.v > /dev/null 2>&1; then
  echo "no cell models in $kit_models" >&2
  exit 1
fi
mkdir -p "$work"

# Our own macro and clock gate models
ls "$root"/macros/*.sv "$root"/tests/models/*
echo "$kit_models/empty.v"

# Kit models
# The kit has RVT models only. LVT and SLVT copies are made by renaming,
# leaving out the cells that tests/models defines. Every flop gets 10 ps from
# clock to output, so that a clock buffered in zero delay can never see the
# data that its own edge launched.
own_cells=$(sed -n 's/^module \([A-Za-z0-9_]*\).*/\1/p' "$root"/tests/models/* | tr '\n' ' ')
for vt in R L SL; do
  for model in "$kit_models"/asap7sc7p5t_*_RVT_*.v; do
    if [ "$vt" = R ] && [[ "$model" != *_SEQ_* ]]; then
      echo "$model"
      continue
    fi
    copy=$work/$(basename "$model" .v)_$vt.v
    sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$vt/g" \
        -e 's/^\(\s*\)buf (\(QN\?\), /\1buf #0.01 (\2, /' "$model" |
      awk -v skip="$own_cells" '
        BEGIN { split(skip, names, " "); for (i in names) own[names[i]] = 1 }
        /^module / { name = $2; sub(/\(.*/, "", name); dropping = (name in own) }
        !dropping { print }
        /^endmodule/ { dropping = 0 }
      ' > "$copy"
    echo "$copy"
  done
done
