#!/usr/bin/env bash
# Lane latency on the bank pins in netlist simulation
set -euo pipefail
cd "$(dirname "$0")/.."

netlist="${NETLIST:-build/flow/6_final.v}"
work=build/latency_netlist
[ -f "$netlist" ] || { echo "lane_latency_netlist: FAIL, no netlist $netlist"; exit 1; }
mkdir -p "$work"
rm -f "$work/workload.log" "$work/lane.log"

# Make the kit's cell models
bash scripts/asap7_cells.sh "$work/cells"

# Replace the kit's flip-flop primitive with a non-blocking model. Verilator
# updates a sequential primitive at once, so in a shift register the second
# flop would take the new value in the same edge.
cat > "$work/altos_dff.v" <<'MODEL'
`define _udp_def_altos_dff_
module altos_dff (q, v, clk, d, xcr);
    output reg q;
    input v, clk, d, xcr;

    always @(posedge clk) begin
        q <= d;
    end
endmodule
MODEL
sed -i -E 's/^(\s*)altos_dff \(/\1altos_dff flop (/' "$work"/cells/asap7sc7p5t_SEQ_*.v

# Build the testbench against the netlist
echo "lane_latency_netlist: building pme_tb on $netlist"
start=$SECONDS
if ! verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
        --x-initial unique --x-assign unique --top-module pme_tb -Itb --Mdir "$work/obj" \
        "$work/altos_dff.v" "$work"/cells/*.v tb/models/fakeram_256x64.v tb/models/fakeram_256x128.v "$netlist" tb/pme_tb.sv \
        > "$work/build.log" 2>&1; then
    tail -20 "$work/build.log"
    echo "lane_latency_netlist: FAIL, build, see $work/build.log"
    exit 1
fi
echo "lane_latency_netlist: built in $((SECONDS - start)) s"

# Run the workload with random initial state and the bank trace
echo "lane_latency_netlist: running the workload"
start=$SECONDS
status=0
"$work/obj/Vpme_tb" +verilator+rand+reset+2 +test=workload +bank_trace +period_ns=0.937 > "$work/workload.log" || status=$?
echo "lane_latency_netlist: ran in $((SECONDS - start)) s"
grep -v "^BANK " "$work/workload.log" | grep -E "^\[[0-9]+\] workload: output|^workload:|^BENCH" || true
if [ "$status" -ne 0 ] || ! grep -q "^BENCH PASS" "$work/workload.log"; then
    echo "lane_latency_netlist: FAIL, the workload test did not pass (exit status $status)"
    exit 1
fi

# Drop bank accesses made before the core reset ends. The registers start
# from random values, so the banks can see a few accesses before the reset
# reaches them, and none of these belong to a lane.
if ! grep -q "workload: out of reset" "$work/workload.log"; then
    echo "lane_latency_netlist: FAIL, no end of reset in $work/workload.log"
    exit 1
fi
awk '/workload: out of reset/ {running = 1} running || !/^BANK /' "$work/workload.log" > "$work/lane.log"
accesses=$(grep -c "^BANK " "$work/workload.log" || true)
kept=$(grep -c "^BANK " "$work/lane.log" || true)
echo "lane_latency_netlist: $((accesses - kept)) bank accesses during reset left out"

# Check every read-to-write latency
convolutions=$(grep -c "^FIGURE turnaround_cycles" "$work/lane.log" || true)
if [ "$convolutions" -eq 0 ]; then
    echo "lane_latency_netlist: FAIL, no complete convolution in $work/workload.log"
    exit 1
fi
python3 scripts/lane_latency.py "$work/lane.log" --convolutions "$convolutions"
