#!/usr/bin/env python3
# ============================================================================
# check_hold_buffers.py    Hold buffers of the final database against a limit
# ============================================================================
#
# Run as: python3 scripts/check_hold_buffers.py REPORT LIMIT

import re
import sys

if len(sys.argv) != 3:
    print("usage: check_hold_buffers.py REPORT LIMIT")
    sys.exit(2)
path, limit = sys.argv[1], int(sys.argv[2])

try:
    with open(path) as report:
        counts = [int(match.group(1)) for line in report
                  if (match := re.match(r"hold buffers +([0-9]+)$", line.rstrip()))]
except OSError as error:
    print(f"HOLD BUFFERS FAIL: cannot read the cell report: {error}")
    sys.exit(1)

if len(counts) != 1:
    print(f"HOLD BUFFERS FAIL: {path} has {len(counts)} hold buffer count lines, not one")
    sys.exit(1)
verdict = "PASS" if counts[0] <= limit else "FAIL"
print(f"HOLD BUFFERS {verdict}: {counts[0]} hold buffers, limit {limit}")
sys.exit(0 if verdict == "PASS" else 1)
