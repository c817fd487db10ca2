#!/usr/bin/env python3
"""Change of hold slack per endpoint between two databases, for the flow's hold margin."""

import argparse
import sys

from hold_buffers import read_slack


def quantile(values, fraction):
    return values[int(fraction * (len(values) - 1))]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--pair", action="append", nargs=3, metavar=("LABEL", "STAGE", "LATER"), required=True,
                        help="summary reports of scripts/hold_slack.tcl on a stage and on a later database")
    parser.add_argument("--near", type=float, default=40.0, help="endpoints under this slack at the stage, in ps")
    parser.add_argument("--margins", default="5,8,11,15", help="margins to try, in ps")
    parser.add_argument("--rst", help="reStructuredText table to write")
    args = parser.parse_args()

    margins = [float(value) for value in args.margins.split(",")]
    rows = []
    for label, stage_path, later_path in args.pair:
        stage = read_slack(stage_path)
        later = read_slack(later_path)
        common = [endpoint for endpoint in stage if endpoint in later]
        changes = sorted(later[endpoint][0] - stage[endpoint][0] for endpoint in common
                         if stage[endpoint][0] < args.near)
        if not changes:
            print(f"hold_margin: {label}: no endpoint under {args.near} ps in both reports")
            return 1
        # An endpoint repaired to the margin keeps the larger of its slack and the margin, then changes as measured.
        left = []
        for margin in margins:
            left.append(sum(1 for endpoint in common
                            if max(stage[endpoint][0], margin) + later[endpoint][0] - stage[endpoint][0] < 0))
        row = [label, len(changes), changes[0], quantile(changes, 0.001), quantile(changes, 0.01),
               quantile(changes, 0.05), quantile(changes, 0.5)] + left
        rows.append(row)
        print(f"hold_margin: {label}: {len(changes)} endpoints, change min {changes[0]:.1f}, "
              f"0.1% {row[3]:.1f}, 1% {row[4]:.1f}, 5% {row[5]:.1f}, median {row[6]:.1f} ps; under 0 later with margin "
              + ", ".join(f"{margin:g}: {count}" for margin, count in zip(margins, left)))

    if args.rst:
        header = ["Stage to later database", "Endpoints", "Worst", "0.1%", "1%", "5%", "Median"] \
            + [f"Misses left, margin {margin:g}" for margin in margins]
        lines = [".. list-table::", "   :header-rows: 1", ""]
        lines.append("   * - " + "\n     - ".join(header))
        for row in rows:
            values = [row[0], f"{row[1]:,}"] + [f"{value:+.1f}" for value in row[2:7]] + [str(value) for value in row[7:]]
            lines.append("   * - " + "\n     - ".join(values))
        with open(args.rst, "w") as handle:
            handle.write("\n".join(lines) + "\n")
        print(f"hold_margin: table written to {args.rst}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
