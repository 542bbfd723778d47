#!/usr/bin/env bash
# Scan shift simulation of the final netlist through every chain
set -eu -o pipefail
cd "$(dirname "$0")/.."

flow_dir="${FLOW_DIR:-build/flow}"
netlist="${SCAN_NETLIST:-$flow_dir/6_final.v}"
work=build/scan_shift
mkdir -p "$work/cells"
[ -f "$netlist" ] || { echo "scan: FAIL, no netlist $netlist"; exit 1; }
bash scripts/asap7_cells.sh "$work/cells"

# Take the chain lengths from the scan stage
lengths=""
for chain in 0 1 2 3 4 5 6 7 8; do
    length=$(awk -v chain="$chain" '$1 == "chain" && $2 == chain ":" {print $3}' "$flow_dir/scan.log")
    [ -n "$length" ] || { echo "scan: FAIL, no length of chain $chain in $flow_dir/scan.log"; exit 1; }
    lengths="$lengths +length$chain=$length"
done
echo "scan: netlist $netlist, lengths$lengths"

# Build with the kit's cells and the memory models
echo "scan: compiling"
iverilog -g2012 -s scan_tb -o "$work/scan.vvp" \
    "$work"/cells/*.v tb/models/fakeram_256x64.v tb/models/fakeram_256x128.v \
    "$netlist" tb/scan_tb.sv > "$work/compile.log" 2>&1 || { tail -20 "$work/compile.log"; echo "scan: FAIL, compile"; exit 1; }

# Shift through every chain
vvp -n "$work/scan.vvp" "$@" $lengths | grep -v "^ *[0-9]* fakeram" | tee "$work/run.log"
grep -q "^scan: PASS" "$work/run.log"
