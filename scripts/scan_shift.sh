#!/usr/bin/env bash
# Scan shift simulation of the final netlist through every chain
set -eu -o pipefail
cd "$(dirname "$0")/.."

flow_dir="${FLOW_DIR:-build/flow}"
netlist="${SCAN_NETLIST:-$flow_dir/6_final.v}"
work="${SCAN_WORK_DIR:-build/scan_shift}"
mkdir -p "$work/cells"
[ -f "$netlist" ] || { echo "scan: FAIL, no netlist $netlist"; exit 1; }
bash scripts/asap7_cells.sh "$work/cells"

# Take the chain lengths from the netlist's own scan connections
tclsh scripts/scan_chains.tcl "$netlist" | tee "$work/chains.log" || {
    echo "scan: FAIL, the scan chains of $netlist do not trace"; exit 1; }
lengths=$(awk '$1 == "scan_chains:" && $2 == "chain" {printf " +length%d=%d", $3, $4}' "$work/chains.log")
echo "scan: netlist $netlist, lengths$lengths"

# Build with the kit's cells and the memory models
echo "scan: compiling"
iverilog -g2012 -s scan_tb -o "$work/scan.vvp" \
    "$work"/cells/*.v tb/models/fakeram_256x64.v tb/models/fakeram_256x128.v \
    "$netlist" tb/scan_tb.sv > "$work/compile.log" 2>&1 || { tail -20 "$work/compile.log"; echo "scan: FAIL, compile"; exit 1; }

# Shift through every chain
vvp -n "$work/scan.vvp" "$@" $lengths | grep -v "^ *[0-9]* fakeram" | tee "$work/run.log"
grep -q "^scan: PASS" "$work/run.log"
