#!/usr/bin/env python3
"""Lane busy time against the row period, from the testbench's lane_busy.txt."""

import sys

ROWS_SHOWN = 16


def main():
    if len(sys.argv) != 3:
        print("usage: lane_busy_report.py <lane_busy.txt> <rpm>")
        return 2
    path, rpm = sys.argv[1], sys.argv[2]
    try:
        lines = open(path).read().split("\n")
    except OSError as error:
        print(f"FAIL cannot read {path}: {error}")
        return 1

    # Each busy stretch is set against the row period in effect when it ended
    rows = []
    period = None
    for number, line in enumerate(lines, 1):
        if not line.strip():
            continue
        fields = line.split()
        if len(fields) != 3 or fields[1] not in ("busy", "row") or not fields[2].isdigit():
            print(f"FAIL {path} line {number} not understood: {line}")
            return 1
        if fields[1] == "row":
            period = int(fields[2])
        elif period:
            rows.append((int(fields[0]), int(fields[2]), period))
    # The first periods run from reset and the last rows have no successor
    steady = rows[2:]
    if not steady:
        print(f"FAIL {path} holds no complete rows")
        return 1

    print(f"{rpm} rpm, last {ROWS_SHOWN} rows")
    print(f"{'time_ns':>12} {'busy':>8} {'period':>8} {'fraction':>9}")
    for time, busy, row_period in steady[-ROWS_SHOWN:]:
        print(f"{time:>12} {busy:>8} {row_period:>8} {busy / row_period:>9.3f}")
    worst = max(busy / row_period for _, busy, row_period in steady)
    print(f"{len(steady)} rows, busy fraction at most {worst:.3f}")
    if worst >= 1.0:
        print(f"FAIL lanes busy for longer than a row at {rpm} rpm")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
