#!/usr/bin/env python3
# =============================================================================
# clock_branches.py : clk flop latency by clock branch, from latency.tsv
# =============================================================================

# A branch is named by its leaf driver with the numbers taken out:
# clkbuf_leaf_N_clk is a free register leaf, clkbuf_leaf_N_g_lane_N_... a
# leaf behind a lane's clock gate. ring_clk, the reset synchronizers and
# the SRAMs are left out. Usage: clock_branches.py latency.tsv

import re
import sys
from collections import defaultdict


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: clock_branches.py latency.tsv")
    branches = defaultdict(list)
    with open(sys.argv[1]) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 3:
                print("clock branches: FAIL: line %d unparsed" % number)
                return 1
            pin, arrival, driver = fields
            if "ring" in driver or "u_macro" in pin or pin.startswith("u_reset"):
                continue
            branch = re.sub(r"\d+", "N", driver.split("/")[0])
            branches[branch].append(float(arrival))
    if not branches:
        print("clock branches: FAIL: no clk flops")
        return 1
    every = [value for values in branches.values() for value in values]
    print("clk flops %d: min %.1f mean %.1f max %.1f spread %.1f ps"
          % (len(every), min(every), sum(every) / len(every), max(every), max(every) - min(every)))
    for name, values in sorted(branches.items(), key=lambda item: -len(item[1])):
        print("  %-40s %6d  min %.1f  mean %.1f  max %.1f"
              % (name, len(values), min(values), sum(values) / len(values), max(values)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
