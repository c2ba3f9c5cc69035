#!/usr/bin/env bash
# Cell models for netlist simulation

set -euo pipefail
models=$1
out=$2
mkdir -p "$out"

# copy the kit's RVT models once a threshold
# The kit ships Verilog for RVT only, and the LVT and SLVT cells share its functions.
for vt in R L SL; do
  for file in "$models"/asap7sc7p5t_*_RVT_*.v "$models"/empty.v; do
    name=$(basename "$file" .v)
    sed -E "s/_ASAP7_75t_R\b/_ASAP7_75t_${vt}/g" "$file" > "$out/${name}_${vt}.v"
  done
done

# list them for the simulator
# The sequential files define their primitives under include guards, so all of them share one compilation unit.
folder=$(cd "$out" && pwd)
ls "$folder"/*.v > "$out/cells.f"
echo "netlist cells: $(cat "$out"/*.v | grep -c '^module') models in $out"
