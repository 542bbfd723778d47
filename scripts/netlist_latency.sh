#!/usr/bin/env bash
# Convolution latencies in the sign-off netlist simulations
set -euo pipefail
cd "$(dirname "$0")/.."

gatesim="${1:-build/signoff/gatesim}"
turnaround=26940
conv=28986
[ -d "$gatesim" ] || { echo "netlist_latency: FAIL, no folder $gatesim"; exit 1; }

# Take the bench runs from the design description
runs=$(python3 -c 'import json; print(" ".join(a.split("=", 1)[1] for a in json.load(open("design.json"))["bench"]["plusargs"] if a.startswith("+test=")))')
[ -n "$runs" ] || { echo "netlist_latency: FAIL, no bench runs in design.json"; exit 1; }
echo "netlist_latency: logs in $gatesim, expecting turnaround_cycles $turnaround and conv_cycles $conv"

row() {
    printf "%-8s %-16s %-6s %-20s %-20s %s\n" "$@"
}

problems=0
row netlist run seed turnaround_cycles conv_cycles bench
for netlist in synth final; do
    turnarounds=0
    convolutions=0
    for run in $runs; do
        logs=("$gatesim/$netlist/run.test=$run".*.log)
        if [ ! -f "${logs[0]}" ]; then
            row "$netlist" "$run" - - - "no log"
            echo "netlist_latency: FAIL, no log of $run on the $netlist netlist"
            problems=$((problems + 1))
            continue
        fi

        for log in "${logs[@]}"; do
            seed=${log##*/run.test=$run.}
            seed=${seed%.log}

            # Quote the figures and the verdict of one log
            if ! IFS=$'\t' read -r turnaround_text conv_text bench turnaround_count conv_count wrong < <(awk \
                -v turnaround="$turnaround" -v conv="$conv" '
                function quote(counts, total,    value, text) {
                    if (total == 0) return "-"
                    for (value in counts) text = (text == "" ? "" : text ", ") value " x" counts[value]
                    return text
                }
                /^FIGURE turnaround_cycles/ {
                    if (NF != 3 || $3 !~ /^[0-9]+$/) { wrong++; next }
                    turnaround_count++; turnarounds[$3]++; if ($3 != turnaround) wrong++
                }
                /^FIGURE conv_cycles/ {
                    if (NF != 3 || $3 !~ /^[0-9]+$/) { wrong++; next }
                    conv_count++; convs[$3]++; if ($3 != conv) wrong++
                }
                /^BENCH PASS$/ { pass = 1 }
                /^BENCH FAIL/ { fail = 1 }
                END {
                    bench = fail ? "FAIL" : (pass ? "PASS" : "none")
                    printf "%s\t%s\t%s\t%d\t%d\t%d\n", quote(turnarounds, turnaround_count), quote(convs, conv_count), bench, \
                        turnaround_count, conv_count, wrong
                }' "$log"); then
                echo "netlist_latency: FAIL, cannot read $log"
                problems=$((problems + 1))
                continue
            fi
            row "$netlist" "$run" "$seed" "$turnaround_text" "$conv_text" "$bench"
            turnarounds=$((turnarounds + turnaround_count))
            convolutions=$((convolutions + conv_count))
            if [ "$bench" != PASS ]; then
                echo "netlist_latency: FAIL, $netlist $run $seed has no BENCH PASS"
                problems=$((problems + 1))
            fi
            if [ "$wrong" -ne 0 ]; then
                echo "netlist_latency: FAIL, $netlist $run $seed has $wrong figures that differ or do not parse"
                problems=$((problems + 1))
            fi
        done
    done

    # Demand figures from every netlist
    if [ "$turnarounds" -eq 0 ] || [ "$convolutions" -eq 0 ]; then
        echo "netlist_latency: FAIL, the $netlist netlist printed $turnarounds turnaround and $convolutions convolution figures"
        problems=$((problems + 1))
    fi
    echo "netlist_latency: $netlist netlist, $turnarounds turnaround and $convolutions convolution figures"
done

if [ "$problems" -ne 0 ]; then
    echo "netlist_latency: FAIL, $problems problems"
    exit 1
fi
echo "netlist_latency: PASS, every figure is $turnaround or $conv and every run printed BENCH PASS"
