#!/usr/bin/env python3
"""Hold buffers by repair session, endpoint clock and path, and the misses of their endpoints."""

import argparse
import collections
import csv
import re
import sys

CLOCK_COLUMNS = ["clk_core", "clk_cfg", "rx_fclk*"]
PATH_COLUMNS = ["scan hop", "functional", "crossing", "divider", "input port"]
DIVIDER = "u_clkrst.cfg_divider"


def read_names(path):
    """Return {buffer: [sinks]} from a table of scripts/hold_buffer_names.tcl."""
    buffers = {}
    with open(path) as handle:
        for row in csv.DictReader(handle):
            buffers[row["buffer"]] = row["sinks"].split()
    return buffers


def read_slack(path):
    """Return {endpoint: (slack, startpoint)} from a summary report of scripts/hold_slack.tcl."""
    table = {}
    pattern = re.compile(r"^(\S+) \(\S+\)\s+(\S+)(?: \(\S+\))?\s+(-?[0-9.]+)$")
    with open(path) as handle:
        for line in handle:
            match = pattern.match(line.strip())
            if match:
                start, end, slack = match.groups()
                if end not in table:
                    table[end] = (float(slack), start)
    return table


def read_clocks(path):
    """Return {instance: clock} from the clock table of scripts/hold_slack.tcl.

    OpenSTA lists clk_core at the clock pins behind the clock muxes too, so another clock wins."""
    clocks = {}
    with open(path) as handle:
        for line in handle:
            instance, clock = line.strip().rsplit(",", 1)
            if instance not in clocks or clocks[instance] == "clk_core":
                clocks[instance] = clock
    return clocks


def clock_column(clock):
    if clock is None:
        return "clk_core"
    if clock.startswith("rx_fclk"):
        return "rx_fclk*"
    if clock.startswith("clk_cfg"):
        return "clk_cfg"
    return "clk_core"


def instance_of(pin):
    return pin.rsplit("/", 1)[0] if "/" in pin else None


def classify(endpoint, start, clocks, divider):
    """Return (clock column, path class) of one endpoint and the startpoint of its worst path."""
    instance = instance_of(endpoint)
    if instance is None:
        return "clk_core", "output port"
    column = clock_column(clocks.get(instance))
    pin = endpoint.rsplit("/", 1)[1]
    if pin == "SI":
        return column, "scan hop"
    if start is None:
        return column, "functional"
    start_instance = instance_of(start)
    if start_instance is None:
        return column, "input port"
    if start_instance == divider:
        return column, "divider"
    if clock_column(clocks.get(start_instance)) != column:
        return column, "crossing"
    return column, "functional"


def pick(sinks, picks, routed):
    """Return the sink with the worst slack in the tables before repair, and its startpoint there; without
    one, the first sink and its startpoint in the final database."""
    best = None
    for sink in sinks:
        for table in picks:
            if sink in table and (best is None or table[sink][0] < best[0]):
                best = (table[sink][0], sink, table[sink][1])
    if best is not None:
        return best[1], best[2]
    return sinks[0], routed.get(sinks[0], (None, None))[1]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--session", action="append", nargs=3, metavar=("NAME", "BEFORE", "AFTER"), required=True,
                        help="a repair session: the buffer tables before and after it")
    parser.add_argument("--final", required=True, help="buffer table of the final database, whose sinks are used")
    parser.add_argument("--routed", nargs=2, metavar=("FUNC", "SHIFT"), required=True,
                        help="summary reports of the final database at FF")
    parser.add_argument("--clocks", required=True, help="clock table of the functional mode")
    parser.add_argument("--divider", required=True, help="instance name of the clk_cfg divider flop")
    parser.add_argument("--count", action="append", nargs=2, metavar=("LABEL", "REPORT"), default=[],
                        help="summary reports on the database before hold repair, separated by commas; the session's endpoints under the margin in any of them are counted")
    parser.add_argument("--pick", action="append", default=[],
                        help="a summary report before hold repair: each buffer goes to its worst endpoint there")
    parser.add_argument("--margin", type=float, default=15.0, help="hold margin in ps")
    parser.add_argument("--csv", help="table of every buffer to write")
    parser.add_argument("--rst", help="reStructuredText table to write")
    args = parser.parse_args()

    final = read_names(args.final)
    routed = read_slack(args.routed[0])
    for endpoint, entry in read_slack(args.routed[1]).items():
        routed.setdefault(endpoint, entry)
    clocks = read_clocks(args.clocks)
    counts = [(label, [read_slack(path) for path in paths.split(",")]) for label, paths in args.count]
    picks = [read_slack(path) for path in args.pick]
    print(f"hold_buffers: {len(final)} buffers in the final database, {len(routed)} endpoints timed there")

    rows = []
    detail = []
    for name, before_path, after_path in args.session:
        before = set(read_names(before_path)) if before_path != "-" else set()
        after = read_names(after_path)
        added = [buffer for buffer in after if buffer not in before]
        cells = collections.Counter()
        endpoints = set()
        gone = 0
        for buffer in added:
            sinks = final.get(buffer)
            if sinks is None:
                gone += 1
                continue
            if sinks:
                endpoint, start = pick(sinks, picks, routed)
                column, path = classify(endpoint, start, clocks, args.divider)
            else:
                column, path = "clk_core", "functional"
            cells[column] += 1
            cells[path] += 1
            endpoints.update(sinks)
            detail.append([name, buffer, column, path, " ".join(sinks)])
        missed = []
        for label, tables in counts:
            missed.append(sum(1 for endpoint in endpoints
                              if any(endpoint in table and table[endpoint][0] < args.margin for table in tables)))
        rows.append((name, len(added), gone, len(endpoints), cells, missed))
        print(f"hold_buffers: {name}: {len(added)} buffers, {len(endpoints)} endpoints, "
              + ", ".join(f"{key} {cells[key]}" for key in CLOCK_COLUMNS + PATH_COLUMNS + ["output port"]))

    if args.csv:
        with open(args.csv, "w", newline="") as handle:
            writer = csv.writer(handle)
            writer.writerow(["session", "buffer", "clock", "path", "sinks"])
            writer.writerows(detail)
    if args.rst:
        header = ["Session", "Buffers", "Endpoints"] + CLOCK_COLUMNS + PATH_COLUMNS + ["output port"] \
            + [label for label, _ in counts]
        lines = [".. list-table::", "   :header-rows: 1", ""]
        lines.append("   * - " + "\n     - ".join(header))
        for name, added, gone, endpoints, cells, missed in rows:
            values = [name, f"{added:,}", f"{endpoints:,}"] + [f"{cells[key]:,}" for key in CLOCK_COLUMNS + PATH_COLUMNS
                                                                 + ["output port"]] + [f"{value:,}" for value in missed]
            lines.append("   * - " + "\n     - ".join(values))
        with open(args.rst, "w") as handle:
            handle.write("\n".join(lines) + "\n")
        print(f"hold_buffers: table written to {args.rst}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
