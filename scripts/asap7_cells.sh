#!/usr/bin/env bash
# ASAP7 cell models for netlist simulation
set -euo pipefail

out="${1:?usage: asap7_cells.sh OUTPUT_DIR}"
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell
mkdir -p "$out"

# Make cell models for every threshold flavour from the kit's RVT models
for model in "$cells"/asap7sc7p5t_*.v "$cells"/empty.v; do
    name=$(basename "$model" .v)
    for flavour in R L SL; do
        sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_${flavour}/g" "$model" > "$out/${name}_${flavour}.v"
    done
done
echo "cells: models for flavours R, L and SL in $out"
