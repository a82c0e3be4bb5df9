#!/usr/bin/env python3
"""handoff_liberty_corners.py SLOW.lib FAST.lib

The fast view must have the fast corner's own clock-to-output times. A view written with
several corners loaded takes the slow corner's, which hides hold misses at the next level.
"""

import re
import statistics
import sys


def clock_to_output(path):
    text = open(path).read()
    times = []
    for group in re.split(r"timing\s*\(\)", text)[1:]:
        if not re.search(r"timing_type\s*:\s*rising_edge\s*;", group):
            continue
        table = re.search(r"cell_rise\s*\([^)]*\)\s*\{[^}]*values\s*\(\s*\"([^\"]*)\"", group)
        if table:
            times.append(float(table.group(1).split(",")[0]))
    return times


slow, fast = (clock_to_output(path) for path in sys.argv[1:3])
if not slow or len(slow) != len(fast):
    sys.exit(f"CHECK liberty_corners FAIL: {len(slow)} clock-to-output arcs in the slow view, {len(fast)} in the fast")
faster = sum(1 for slow_time, fast_time in zip(slow, fast) if fast_time < slow_time)
verdict = "PASS" if faster == len(slow) else "FAIL"
print(f"CHECK liberty_corners {verdict}: {len(slow)} clock-to-output arcs, median {statistics.median(slow):.1f} ps slow"
      f" and {statistics.median(fast):.1f} ps fast, {faster} faster in the fast view")
sys.exit(verdict != "PASS")
