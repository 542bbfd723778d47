#!/usr/bin/env bash
# Lane latency on the bank pins in netlist simulation
set -euo pipefail
cd "$(dirname "$0")/.."

netlist="${NETLIST:-${FLOW_DIR:-build/flow}/6_final.v}"
work=build/latency_netlist
[ -f "$netlist" ] || { echo "lane_latency_netlist: FAIL, no netlist $netlist"; exit 1; }
mkdir -p "$work"
rm -f "$work"/*.log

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

# Write the reset monitor, whose RESET lines give the edges of each core reset
python3 scripts/lane_latency.py --write-monitor "$work/reset_monitor.sv"

# Build the testbench against the netlist
echo "lane_latency_netlist: building pme_tb on $netlist"
start=$SECONDS
if ! verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
        --x-initial unique --x-assign unique --top-module pme_tb -Itb --Mdir "$work/obj" \
        "$work/altos_dff.v" "$work"/cells/*.v tb/models/fakeram_256x64.v tb/models/fakeram_256x128.v "$netlist" tb/pme_tb.sv "$work/reset_monitor.sv" \
        > "$work/build.log" 2>&1; then
    tail -20 "$work/build.log"
    echo "lane_latency_netlist: FAIL, build, see $work/build.log"
    exit 1
fi
echo "lane_latency_netlist: built in $((SECONDS - start)) s"

# Run the workload, and reset_core with its core resets, from a random initial
# state with the bank trace
failed=""
for entry in workload:0 reset_core:1; do
    run=${entry%:*}
    resets=${entry#*:}
    echo "lane_latency_netlist: running $run"
    start=$SECONDS
    status=0
    "$work/obj/Vpme_tb" +verilator+rand+reset+2 +test=$run +bank_trace +period_ns=0.937 > "$work/$run.log" || status=$?
    echo "lane_latency_netlist: ran $run in $((SECONDS - start)) s"
    grep -v "^BANK " "$work/$run.log" | grep -E "^FIGURE|^$run:|^BENCH" || true
    if [ "$status" -ne 0 ] || ! grep -q "^BENCH PASS" "$work/$run.log"; then
        echo "lane_latency_netlist: FAIL, $run did not pass (exit status $status)"
        failed="$failed $run"
        continue
    fi

    # Check every read-to-write latency
    python3 scripts/lane_latency.py "$work/$run.log" --min-resets "$resets" || failed="$failed $run"
done

if [ -n "$failed" ]; then
    echo "lane_latency_netlist: FAIL in$failed"
    exit 1
fi
echo "lane_latency_netlist: PASS, workload and reset_core on $netlist"
