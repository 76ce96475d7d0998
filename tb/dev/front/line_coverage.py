#!/usr/bin/env python3
"""Share of annotated lines of one unit that were executed."""
import re
import sys

path = sys.argv[1]
covered = missed = 0
for line in open(path):
    mark = re.match(r"^([ %~])(\d{6})", line)
    if not mark:
        continue
    if mark.group(1) == "%":
        missed += 1
    else:
        covered += 1
if covered + missed == 0:
    sys.exit(f"FAIL no annotated lines in {path}")
print(f"{path.rsplit('/', 1)[-1]}: {covered} of {covered + missed} lines, {100.0 * covered / (covered + missed):.1f}%")
