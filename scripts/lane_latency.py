#!/usr/bin/env python3
# Lane latency on the bank pins

import argparse
import re
import sys
from collections import defaultdict, deque

ACCESS = re.compile(r"^BANK (\S+) cycle (\d+) +(read|write) ([0-9a-fA-F]{2})$")
RESET = re.compile(r"^RESET cycle (\d+) rst_n ([01])$")
NOTE = re.compile(r"^\[(\d+)\] \w+: (.*)$")
LOADED = re.compile(r"^grid \d+ \(\w+\) loaded")
MAX_LATENCY = 64
PAIRS_PER_GRID = 24 * 2048 + 2056
LOAD_WRITES_PER_GRID = 2048

# The core is in reset from the third edge that samples rst_n low to the second
# that samples it high. A bank access at edge E is set up by the state after
# edge E - 1, so the banks stop at the fourth low edge and stay idle through the
# third high edge.
RESET_STOP = 3
RESET_IDLE_END = 2

MONITOR = """// Core reset trace for the lane latency script
module lane_latency_reset_trace (input logic clk, input logic rst_n);
    integer cycle = 0;
    logic sampled = 1'b1;

    // Print each change of rst_n at the edge that samples it
    always @(posedge clk) begin
        cycle <= cycle + 1;
        if (rst_n !== sampled)
            $display("RESET cycle %0d rst_n %b", cycle, rst_n);
        sampled <= rst_n;
    end
endmodule

bind pme_tb lane_latency_reset_trace reset_trace (.clk(clk), .rst_n(rst_n));
"""


class Grid:
    def __init__(self, number, start):
        self.number = number
        self.start = start
        self.end = None
        self.reset = None
        self.first_output = False
        self.pairs = 0
        self.reads_cut = 0
        self.reads_lost = []


def main():
    parser = argparse.ArgumentParser(description="Measure the read-to-write latency of every grid bank word")
    parser.add_argument("log", nargs="?", help="simulation log with the BANK lines of +bank_trace and the RESET lines of the monitor")
    parser.add_argument("--expect", type=int, default=11, help="required latency in cycles")
    parser.add_argument("--min-resets", type=int, default=0, help="fewest core resets after power-up that the run must apply")
    parser.add_argument("--write-monitor", metavar="FILE", help="write the reset monitor that the bench must include, and stop")
    args = parser.parse_args()

    if args.write_monitor:
        with open(args.write_monitor, "w") as monitor:
            monitor.write(MONITOR)
        print(f"lane_latency: reset monitor written to {args.write_monitor}")
        return 0
    if not args.log:
        parser.error("a log is needed")

    start = None
    early = 0
    banks = set()
    open_reads = defaultdict(lambda: defaultdict(deque))
    unpaired = []
    pairs = []
    load_writes = []
    grids = []
    periods = []
    low = None
    stop = None
    busy = []
    failures = []

    def flush_reads():
        for bank in open_reads:
            for address in open_reads[bank]:
                unpaired.extend(open_reads[bank][address])
                open_reads[bank][address].clear()

    # Close the grid and drop the reads that a core reset cut
    def reach(cycle):
        nonlocal stop
        if stop is not None and cycle >= stop:
            if grids and grids[-1].end is None:
                grids[-1].end = stop
                grids[-1].reset = stop - RESET_STOP
            flush_reads()
            stop = None

    # Read the log in simulation order
    with open(args.log, errors="replace") as log:
        for number, line in enumerate(log, 1):
            line = line.rstrip("\n")
            reset = RESET.match(line)
            if reset:
                cycle, level = int(reset.group(1)), reset.group(2)
                reach(cycle)
                if level == "0":
                    low = cycle
                    if start is not None:
                        stop = cycle + RESET_STOP
                elif low is not None:
                    periods.append((low, cycle))
                    if start is None:
                        start = cycle + RESET_IDLE_END + 1
                    low = None
                continue
            note = NOTE.match(line)
            if note:
                cycle, message = int(note.group(1)), note.group(2)
                reach(cycle)
                if LOADED.match(message):
                    if grids and grids[-1].end is None:
                        grids[-1].end = cycle
                    grids.append(Grid(len(grids) + 1, cycle))
                continue
            if line.startswith("FIGURE turnaround_cycles"):
                if not grids or grids[-1].end is not None:
                    failures.append(f"first output beat at line {number} with no grid in flight")
                else:
                    grids[-1].first_output = True
                continue
            if not line.startswith("BANK "):
                continue

            access = ACCESS.match(line)
            if not access:
                print(f"lane_latency: FAIL, unparsed line {number}: {line}")
                return 1
            bank, cycle, kind, address = access.groups()
            cycle = int(cycle)
            address = int(address, 16)
            if start is None or cycle < start:
                early += 1
                continue
            banks.add(bank)
            reach(cycle)

            # Demand idle banks while the core is in reset
            if low is not None and cycle >= low + RESET_STOP:
                busy.append(cycle)
            elif len(periods) > 1 and periods[-1][0] + RESET_STOP <= cycle <= periods[-1][1] + RESET_IDLE_END:
                busy.append(cycle)

            # Pair each write with the oldest open read of its word
            reads = open_reads[bank][address]
            while reads and cycle - reads[0] > MAX_LATENCY:
                unpaired.append(reads.popleft())
            if kind == "read":
                reads.append(cycle)
            elif reads:
                read = reads.popleft()
                pairs.append((cycle, cycle - read))
            else:
                load_writes.append(cycle)
    reach(sys.maxsize)
    flush_reads()

    if start is None:
        print("lane_latency: FAIL, no end of the power-up reset in the log, was the bench built with the monitor?")
        return 1
    accesses = len(pairs) * 2 + len(unpaired) + len(load_writes)
    print(f"lane_latency: {accesses} bank accesses in {len(banks)} banks, {early} before the power-up reset ended left out")
    if len(banks) != 8:
        failures.append(f"accesses on {len(banks)} grid banks instead of 8")
    resets = periods[1:]
    print(f"lane_latency: {len(resets)} core resets after power-up" +
          (", rst_n low at edges " + ", ".join(f"{first} to {last - 1}" for first, last in resets) if resets else ""))
    if len(resets) < args.min_resets:
        failures.append(f"{len(resets)} core resets, fewer than {args.min_resets}")
    if low is not None:
        failures.append(f"the run ends in a core reset from edge {low}")
    if busy:
        failures.append(f"{len(busy)} bank accesses while the core is in reset, the first at cycle {busy[0]}")

    # Give every pair and every unwritten read to its grid
    def grid_at(cycle):
        for grid in reversed(grids):
            if cycle >= grid.start:
                return grid if grid.end is None or cycle < grid.end else None
        return None

    outside = 0
    latencies = defaultdict(int)
    for cycle, latency in pairs:
        latencies[latency] += 1
        grid = grid_at(cycle)
        if grid:
            grid.pairs += 1
        else:
            outside += 1
    if outside:
        failures.append(f"{outside} read-write pairs outside the passes of any grid")
    for cycle in unpaired:
        grid = grid_at(cycle)
        if grid and grid.reset is not None and not grid.first_output:
            if cycle + args.expect < grid.end:
                grid.reads_lost.append(cycle)
            else:
                grid.reads_cut += 1

    # Check each grid
    for grid in grids:
        where = f"lane_latency: grid {grid.number} loaded at cycle {grid.start}"
        if grid.first_output:
            print(f"{where}: {grid.pairs} words written back, first output beat seen")
            if grid.pairs != PAIRS_PER_GRID:
                failures.append(f"grid {grid.number}: {grid.pairs} read-write pairs instead of {PAIRS_PER_GRID}")
        elif grid.reset is not None:
            print(f"{where}: {grid.pairs} words written back before the core reset at edge {grid.reset}, "
                  f"{grid.reads_cut} reads cut by it")
            if grid.pairs > PAIRS_PER_GRID:
                failures.append(f"grid {grid.number}: {grid.pairs} read-write pairs, more than {PAIRS_PER_GRID}")
            if grid.reads_lost:
                failures.append(f"grid {grid.number}: {len(grid.reads_lost)} reads due before the core reset never "
                                f"written, the first at cycle {grid.reads_lost[0]}")
        else:
            failures.append(f"grid {grid.number}: no first output beat and no core reset")
    if not any(grid.first_output for grid in grids):
        failures.append("no grid reached its first output beat")

    # Count the load writes between resets, where a reset may cut one load
    bounds = [first + RESET_STOP for first, last in resets]
    segments = list(zip([0] + bounds, bounds + [None]))
    for begin, end in segments:
        writes = sum(1 for cycle in load_writes if cycle >= begin and (end is None or cycle < end))
        loaded = sum(1 for grid in grids if grid.start >= begin and (end is None or grid.start < end))
        fewest = loaded * LOAD_WRITES_PER_GRID
        most = fewest + (LOAD_WRITES_PER_GRID if end is not None else 0)
        if not fewest <= writes <= most:
            span = f"from cycle {begin}" + (f" to {end}" if end is not None else "")
            failures.append(f"{writes} load writes {span} for {loaded} grids loaded")

    # Report the histogram
    for latency, count in sorted(latencies.items()):
        print(f"lane_latency: {count} words written {latency} cycles after their read")
    print(f"lane_latency: {len(load_writes)} writes with no read before them (load)")
    if set(latencies) != {args.expect}:
        failures.append(f"latencies {sorted(latencies)} instead of exactly {args.expect}")
    if failures:
        print("lane_latency: FAIL, " + "; ".join(failures))
        return 1
    print(f"lane_latency: PASS, every one of {len(pairs)} words written exactly {args.expect} cycles after its read")
    return 0


if __name__ == "__main__":
    sys.exit(main())
