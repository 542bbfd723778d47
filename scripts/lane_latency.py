#!/usr/bin/env python3
# Lane latency on the bank pins

import argparse
import re
import sys
from collections import defaultdict, deque

ACCESS = re.compile(r"^BANK (\S+) cycle (\d+) +(read|write) ([0-9a-fA-F]{2})$")
MAX_LATENCY = 64
PAIRS_PER_CONVOLUTION = 24 * 2048 + 2056


def main():
    parser = argparse.ArgumentParser(description="Measure the read-to-write latency of every grid bank word")
    parser.add_argument("log", help="simulation log with BANK lines from the bank models run with +bank_trace")
    parser.add_argument("--expect", type=int, default=11, help="required latency in cycles")
    parser.add_argument("--convolutions", type=int, required=True, help="complete convolutions in the run")
    args = parser.parse_args()

    # Collect the accesses of every bank
    accesses = defaultdict(list)
    lines = 0
    with open(args.log, errors="replace") as log:
        for line in log:
            if not line.startswith("BANK "):
                continue
            match = ACCESS.match(line.strip())
            if not match:
                print(f"lane_latency: unparsed line: {line.strip()}")
                return 1
            bank, cycle, kind, address = match.groups()
            accesses[bank].append((int(cycle), kind, int(address, 16)))
            lines += 1
    print(f"lane_latency: {lines} bank accesses in {len(accesses)} banks")
    if len(accesses) != 8:
        print("lane_latency: FAIL, expected accesses on 8 grid banks")
        return 1

    # Pair each write with the oldest open read of its word
    latencies = defaultdict(int)
    load_writes = 0
    for bank, events in sorted(accesses.items()):
        open_reads = defaultdict(deque)
        for cycle, kind, address in events:
            reads = open_reads[address]
            while reads and cycle - reads[0] > MAX_LATENCY:
                reads.popleft()
            if kind == "read":
                reads.append(cycle)
            elif reads:
                latencies[cycle - reads.popleft()] += 1
            else:
                load_writes += 1
    pairs = sum(latencies.values())

    # Report the histogram
    for latency, count in sorted(latencies.items()):
        print(f"lane_latency: {count} words written {latency} cycles after their read")
    print(f"lane_latency: {load_writes} writes with no read before them (load)")
    expected_pairs = args.convolutions * PAIRS_PER_CONVOLUTION
    failures = []
    if set(latencies) != {args.expect}:
        failures.append(f"latencies {sorted(latencies)} instead of exactly {args.expect}")
    if pairs != expected_pairs:
        failures.append(f"{pairs} read-write pairs instead of {expected_pairs}")
    if load_writes != args.convolutions * 2048:
        failures.append(f"{load_writes} load writes instead of {args.convolutions * 2048}")
    if failures:
        print("lane_latency: FAIL, " + "; ".join(failures))
        return 1
    print(f"lane_latency: PASS, every one of {pairs} words written exactly {args.expect} cycles after its read")
    return 0


if __name__ == "__main__":
    sys.exit(main())
