#!/usr/bin/env python3
# Kit update cost table

import os
import re
import sys

KEYS = ("setup_wns_ns", "setup_tns_ns", "setup_failing_endpoints", "hold_wns_ns", "hold_tns_ns",
        "hold_failing_endpoints", "slew_misses", "capacitance_misses", "fanout_misses")
CORNERS = ("ss_100C_1v60", "tt_025C_1v80", "ff_n40C_1v95")


def read_summary(path):
    values = {}
    for line in open(path):
        words = line.split()
        if len(words) == 2:
            values[words[0]] = words[1]
    missing = [key for key in KEYS if key not in values]
    if missing:
        sys.exit(f"cost_table: {path} lacks {', '.join(missing)}")
    return values


# Sum the total capacitance of every net in a SPEF, in its own unit
def spef_capacitance(path):
    unit = None
    total = 0.0
    with open(path) as handle:
        for line in handle:
            if line.startswith("*C_UNIT"):
                number, name = line.split()[1:3]
                unit = float(number) * {"PF": 1.0, "FF": 1e-3}[name.upper()]
            elif line.startswith("*D_NET"):
                total += float(line.split()[2])
    if unit is None:
        sys.exit(f"cost_table: {path} has no *C_UNIT")
    return total * unit


before, after = sys.argv[1:3]
labels = [os.path.basename(os.path.normpath(folder)) for folder in (before, after)]
print("Parasitics, total net capacitance (pF)")
print(f"{'corner':14s} {labels[0]:>10s} {labels[1]:>10s} {'change':>8s}")
for corner in CORNERS:
    old, new = (spef_capacitance(os.path.join(folder, f"{corner}.spef")) for folder in (before, after))
    print(f"{corner:14s} {old:10.2f} {new:10.2f} {100 * (new / old - 1):+7.2f}%")

print()
print(f"{'mode':6s} {'corner':14s} {'figure':24s} {labels[0]:>10s} {labels[1]:>10s} {'change':>8s}")
for mode in ("func", "shift"):
    for corner in CORNERS:
        old, new = (read_summary(os.path.join(folder, f"{mode}_{corner}.txt")) for folder in (before, after))
        for key in KEYS:
            change = float(new[key]) - float(old[key])
            print(f"{mode:6s} {corner:14s} {key:24s} {old[key]:>10s} {new[key]:>10s} {change:+8.3f}")
