#!/usr/bin/env python3
"""Line coverage of each RTL file from verilator_coverage --annotate output."""

import os
import re
import sys

POINT = re.compile(r"^([ %])(\d{6})\s")


def main():
    if len(sys.argv) != 4:
        print("usage: coverage_report.py <annotated folder> <rtl folder> <target percent>")
        return 2
    annotated, rtl, target = sys.argv[1], sys.argv[2], float(sys.argv[3])
    sources = sorted(os.path.join(folder, name) for folder, _, names in os.walk(rtl)
                     for name in names if name.endswith(".sv") and not name.endswith("_pkg.sv"))
    if not sources:
        print(f"FAIL no RTL files under {rtl}")
        return 1

    total_lines = total_covered = 0
    below = 0
    print(f"{'file':<40} {'lines':>6} {'covered':>8} {'percent':>8}")
    for source in sources:
        name = os.path.basename(source)
        path = os.path.join(annotated, name)
        lines = covered = 0
        note = ""
        if os.path.exists(path):
            for line in open(path, errors="replace"):
                match = POINT.match(line)
                if match:
                    lines += 1
                    if int(match.group(2)) > 0:
                        covered += 1
        else:
            # A file without coverage data counts as its statements, all uncovered
            lines = sum(1 for line in open(source) if re.search(r"<=|=|\bif\b|\bcase\b", line))
            note = "  no coverage data"
        percent = 100.0 * covered / lines if lines else 100.0
        flag = ("" if percent >= target else "  below target") + note
        below += percent < target
        print(f"{os.path.relpath(source, os.path.dirname(rtl)):<40} {lines:>6} {covered:>8} {percent:>7.1f}%{flag}")
        total_lines += lines
        total_covered += covered
    percent = 100.0 * total_covered / total_lines if total_lines else 0.0
    print(f"{'total':<40} {total_lines:>6} {total_covered:>8} {percent:>7.1f}%")
    print(f"{below} files below {target:.0f}%")
    if percent < target:
        print(f"FAIL line coverage {percent:.1f}% is below the {target:.0f}% target")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
