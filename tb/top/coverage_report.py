#!/usr/bin/env python3
"""Line coverage of each RTL file from verilator_coverage --annotate output."""

import os
import re
import sys

# A line with coverage points starts with a marker and its count: blank when
# every point was hit, '%' when none was and '~' when some were. Counts are
# six digits wide until they reach a million.
POINT = re.compile(r"^([ %~])(\d{6,})\s")
MARKED = re.compile(r"^\S\d")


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

    total_lines = total_covered = total_partial = 0
    below = 0
    unparsed = []
    print(f"{'file':<40} {'lines':>6} {'covered':>8} {'percent':>8} {'partial':>8}")
    for source in sources:
        name = os.path.basename(source)
        path = os.path.join(annotated, name)
        lines = covered = partial = 0
        note = ""
        if os.path.exists(path):
            for number, line in enumerate(open(path, errors="replace"), 1):
                match = POINT.match(line)
                if match:
                    lines += 1
                    # A line that ran counts as covered, even when one of its
                    # branch points never did
                    if match.group(1) != "%":
                        covered += 1
                    if match.group(1) == "~":
                        partial += 1
                elif MARKED.match(line):
                    unparsed.append(f"{path}:{number}")
        else:
            # A file without coverage data counts as its statements, all uncovered
            lines = sum(1 for line in open(source) if re.search(r"<=|=|\bif\b|\bcase\b", line))
            note = "  no coverage data"
        percent = 100.0 * covered / lines if lines else 100.0
        flag = ("" if percent >= target else "  below target") + note
        below += percent < target
        print(f"{os.path.relpath(source, os.path.dirname(rtl)):<40} {lines:>6} {covered:>8} {percent:>7.1f}% "
              f"{partial:>8}{flag}")
        total_lines += lines
        total_covered += covered
        total_partial += partial
    percent = 100.0 * total_covered / total_lines if total_lines else 0.0
    strict = 100.0 * (total_covered - total_partial) / total_lines if total_lines else 0.0
    print(f"{'total':<40} {total_lines:>6} {total_covered:>8} {percent:>7.1f}% {total_partial:>8}")
    print(f"{below} files below {target:.0f}%")
    print(f"{total_partial} covered lines have a branch point that was never hit, "
          f"and {strict:.1f}% of lines have every point hit")
    if unparsed:
        for place in unparsed[:20]:
            print(f"FAIL annotation line not understood: {place}")
        return 1
    if percent < target:
        print(f"FAIL line coverage {percent:.1f}% is below the {target:.0f}% target")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
