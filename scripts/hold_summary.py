#!/usr/bin/env python3
"""Hold and setup figures of the sessions of scripts/hold_slack.tcl, as a reStructuredText table."""

import argparse
import re
import sys

from hold_buffers import read_slack


def figures(stem, setup_needed):
    """Return the worst hold slack, hold misses, worst register setup slack and the slew and capacitance
    violations of one session. The last three are read only where needed."""
    with open(stem + ".log") as handle:
        log = handle.read()
    hold = re.search(r"^worst slack min (-?[0-9.]+)", log, re.M)
    drv = re.search(r"^hold_slack: ([0-9]+) slew and ([0-9]+) capacitance violations", log, re.M)
    setup_part = log.split("hold_slack: setup at the registers", 1)
    if hold is None or (setup_needed and (drv is None or len(setup_part) != 2)):
        raise SystemExit(f"hold_summary: FAIL, {stem}.log is incomplete")
    table = read_slack(stem + ".start.rpt")
    misses = sum(1 for slack, _ in table.values() if slack < 0)
    if not setup_needed:
        return float(hold.group(1)), misses, None, None, None
    setup = [float(value) for value in re.findall(r"\s(-?[0-9.]+) \((?:MET|VIOLATED)\)", setup_part[1])]
    return float(hold.group(1)), misses, min(setup) if setup else None, int(drv.group(1)), int(drv.group(2))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--row", action="append", nargs=4, metavar=("LABEL", "FF_FUNC", "FF_SHIFT", "SS_FUNC"),
                        required=True, help="report stems of one database: func and shift at FF, func at SS")
    parser.add_argument("--rst", help="table to write")
    args = parser.parse_args()

    lines = [".. list-table::", "   :header-rows: 1", "",
             "   * - Database\n     - Hold, func at FF (ps)\n     - Misses\n     - Hold, shift at FF (ps)\n"
             "     - Misses\n     - Register setup, func at SS (ps)\n     - Slew and capacitance violations at SS"]
    for label, func_stem, shift_stem, slow_stem in args.row:
        func = figures(func_stem, False)
        shift = figures(shift_stem, False)
        slow = figures(slow_stem, True)
        print(f"hold_summary: {label}: hold {func[0]:+.1f} ps ({func[1]} misses) in func and {shift[0]:+.1f} ps "
              f"({shift[1]}) in shift at FF, register setup {slow[2]:+.1f} ps at SS, {slow[3]} slew and {slow[4]} "
              "capacitance violations")
        values = [label, f"{func[0]:+.1f}", str(func[1]), f"{shift[0]:+.1f}", str(shift[1]), f"{slow[2]:+.1f}",
                  f"{slow[3]} and {slow[4]}"]
        lines.append("   * - " + "\n     - ".join(values))
    if args.rst:
        with open(args.rst, "w") as handle:
            handle.write("\n".join(lines) + "\n")
        print(f"hold_summary: table written to {args.rst}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
