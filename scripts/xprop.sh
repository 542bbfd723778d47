#!/usr/bin/env bash
# Four-state reset test in Icarus, on the RTL or on a netlist
set -eu -o pipefail
cd "$(dirname "$0")/.."

netlist="${1:-}"
work=build/xprop
mkdir -p "$work/cells"

# Make cell models for every threshold flavour from the kit's RVT models
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell
for model in "$cells"/asap7sc7p5t_*.v; do
    name=$(basename "$model" .v)
    for flavour in R L SL; do
        sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_${flavour}/g" "$model" > "$work/cells/${name}_${flavour}.v"
    done
done

# Pick the design sources
if [ -z "$netlist" ]; then
    echo "xprop: RTL"
    sources=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
    flags="-g2012"
else
    echo "xprop: netlist $netlist"
    sources="$netlist"
    flags="-g2012 -DFUNCTIONAL"
fi

# Build and run with the kit's cells and the bank models
echo "xprop: compiling"
iverilog $flags -s xprop_tb -o "$work/xprop.vvp" \
    -y "$work/cells" $(ls "$work"/cells/*.v) tb/models/fakeram_256x64.v tb/models/fakeram_256x128.v \
    $sources tb/xprop_tb.sv 2>&1 | grep -v -e "warning: Some modules" -e "sorry: constant selects" | tee "$work/compile.log"
shift || true
vvp -n "$work/xprop.vvp" "$@" | tee "$work/run.log"
grep -q "^xprop: PASS" "$work/run.log"
