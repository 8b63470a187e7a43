#!/usr/bin/env python3
# ECO placement targets against the frozen database

import argparse
import sys

parser = argparse.ArgumentParser()
parser.add_argument("frozen")
parser.add_argument("eco")
parser.add_argument("--banned", required=True, help="the kit update's don't-use list")
parser.add_argument("--kept-percent", type=float, default=95.0)
args = parser.parse_args()


def read_placements(path):
    instances = {}
    for number, line in enumerate(open(path), 1):
        if line.startswith("#") or not line.strip():
            continue
        fields = line.rstrip("\n").split("\t")
        if len(fields) != 7:
            sys.exit(f"check_kept: FAIL: {path}:{number} cannot be read")
        name, master, kind, x, y, orient, status = fields
        instances[name] = (master, kind, int(x), int(y), orient, status)
    if not instances:
        sys.exit(f"check_kept: FAIL: {path} lists no instance")
    print(f"check_kept: {len(instances)} instances in {path}")
    return instances


frozen = read_placements(args.frozen)
eco = read_placements(args.eco)
banned = {line.strip() for line in open(args.banned) if line.strip() and not line.startswith("#")}
if len(banned) < 20:
    sys.exit(f"check_kept: FAIL: only {len(banned)} banned cells in {args.banned}")
failures = []

# Check that no instance uses a banned cell
used = sorted(name for name, fields in eco.items() if fields[0] in banned)
print(f"check_kept: {len(used)} instances of {len(banned)} banned cells")
if used:
    failures.append(f"{len(used)} instances of banned cells, first {used[0]} ({eco[used[0]][0]})")

# Check that every macro stands where it stood, in the same orientation
macros = [name for name, fields in frozen.items() if fields[1] == "BLOCK"]
shifted = [name for name in macros if name not in eco or eco[name][2:5] != frozen[name][2:5]]
print(f"check_kept: {len(macros) - len(shifted)} of {len(macros)} macros where they were")
if not macros:
    failures.append("the frozen database has no macro")
if shifted:
    failures.append(f"{len(shifted)} macros moved or removed, first {shifted[0]}")

# Count the frozen standard cells, fill aside, that stand where they were
cells = [name for name, fields in frozen.items() if fields[1] not in ("BLOCK", "CORE_SPACER")]
kept = sum(1 for name in cells if name in eco and eco[name][2:5] == frozen[name][2:5])
percent = 100.0 * kept / len(cells)
print(f"check_kept: {kept} of {len(cells)} frozen standard cells where they were ({percent:.2f}%)")
if percent < args.kept_percent:
    failures.append(f"{percent:.2f}% of the frozen standard cells where they were, below {args.kept_percent}%")

for failure in failures:
    print(f"check_kept: FAIL: {failure}")
if failures:
    sys.exit(1)
print("check_kept: PASS")
