#!/usr/bin/env python3
"""Route comparison of two DEF files"""
import argparse
import re
import sys

FILL = re.compile(r"__(fill|decap|tapvpwrvgnd)_")
POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")


def fail(message):
    print(f"compare_routes: FAIL: {message}")
    sys.exit(1)


def read_nets(path):
    print(f"compare_routes: reading the nets of {path}", flush=True)
    nets = {}
    dbu = None
    section = False
    entry = []
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if dbu is None and text.startswith("UNITS DISTANCE MICRONS"):
                dbu = int(text.split()[3])
            if not section:
                if text.startswith("NETS "):
                    section = True
                continue
            if text.startswith("END NETS"):
                section = False
                break
            entry.append(text)
            if text.endswith(";"):
                name, pins, wires = parse_entry(" ".join(entry), path)
                if name in nets:
                    fail(f"{path}: net {name} seen twice")
                nets[name] = (pins, wires)
                entry = []
    if not nets:
        fail(f"{path}: no NETS section or no net in it")
    if entry:
        fail(f"{path}: the NETS section ends inside an entry")
    if dbu is None:
        fail(f"{path}: no UNITS DISTANCE MICRONS")
    return nets, dbu


def read_components(path):
    cells = {}
    section = False
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if not section:
                if text.startswith("COMPONENTS "):
                    section = True
                continue
            if text.startswith("END COMPONENTS"):
                break
            if text.startswith("- "):
                fields = text[2:].rstrip(";").split()
                cells[fields[0]] = (fields[1], " ".join(fields[2:]))
    if not cells:
        fail(f"{path}: no COMPONENTS section or no component in it")
    return cells


def parse_entry(text, path):
    if not text.startswith("- "):
        fail(f"{path}: unreadable net entry: {text[:120]}")
    head, _, rest = text[2:].partition(" + ")
    parts = head.split(None, 1)
    name = parts[0]
    pins = frozenset(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", parts[1] if len(parts) > 1 else ""))
    # Read each wire element as a set member, with '*' expanded, so that the written order does not count
    wires = set()
    routed = re.search(r"\+ (?:ROUTED|FIXED|COVER) ", text)
    if routed:
        body = text[routed.end():].rstrip(";").strip()
        other = re.search(r" \+ [A-Z]", body)
        if other:
            body = body[:other.start()]
        for element in re.split(r"\bNEW\b", body):
            element = element.strip()
            if not element:
                continue
            layer = element.split()[0]
            points = POINT.findall(element)
            if not points:
                fail(f"{path}: net {name}: a wire element without a point: {element[:80]}")
            coords = []
            last = None
            for x, y in points:
                x = last[0] if x == "*" and last else x
                y = last[1] if y == "*" and last else y
                if x == "*" or y == "*":
                    fail(f"{path}: net {name}: '*' with no point before it")
                last = (x, y)
                coords.append((int(x), int(y)))
            rest_tokens = " ".join(POINT.sub(" ", element).split()[1:])
            wires.add((layer, tuple(sorted(coords)), rest_tokens))
    return name, pins, frozenset(wires)


def boxes(wires):
    for _, coords, _ in wires:
        xs = [c[0] for c in coords]
        ys = [c[1] for c in coords]
        yield min(xs), min(ys), max(xs), max(ys)


def box_distance(a, b):
    dx = max(0, b[0] - a[2], a[0] - b[2])
    dy = max(0, b[1] - a[3], a[1] - b[3])
    return max(dx, dy)


def main():
    parser = argparse.ArgumentParser(description="Sort the nets of FINAL against START into kept, removed, added, "
                                     "reconnected and rerouted with the same pins, and give each rerouted net's "
                                     "distance to the nearest wire of the other changed nets")
    parser.add_argument("start")
    parser.add_argument("final")
    parser.add_argument("--near", type=float, default=20.0, help="distance in um beyond which a rerouted net is listed")
    args = parser.parse_args()
    start, dbu = read_nets(args.start)
    final, dbu_final = read_nets(args.final)
    start_cells = read_components(args.start)
    final_cells = read_components(args.final)
    changed_cells = {n for n in start_cells if start_cells[n] != final_cells.get(n)
                     and not FILL.search(start_cells[n][0])}
    if dbu != dbu_final:
        fail(f"units differ: {dbu} and {dbu_final}")

    removed = sorted(set(start) - set(final))
    added = sorted(set(final) - set(start))
    common = set(start) & set(final)
    reconnected = sorted(n for n in common if start[n][0] != final[n][0])
    rerouted = sorted(n for n in common if start[n][0] == final[n][0] and start[n][1] != final[n][1])
    kept = len(common) - len(reconnected) - len(rerouted)

    # Bin the ECO's own wires on a 50 um grid for the nearest-wire search
    grid = int(50 * dbu)
    bins = {}
    for name in added + reconnected:
        for box in boxes(final[name][1]):
            for gx in range(box[0] // grid, box[2] // grid + 1):
                for gy in range(box[1] // grid, box[3] // grid + 1):
                    bins.setdefault((gx, gy), []).append(box)
    for name in removed:
        for box in boxes(start[name][1]):
            for gx in range(box[0] // grid, box[2] // grid + 1):
                for gy in range(box[1] // grid, box[3] // grid + 1):
                    bins.setdefault((gx, gy), []).append(box)

    # Bin the rerouted nets' changed wires too, by net
    rerouted_bins = {}
    for name in rerouted:
        for box in boxes(start[name][1] ^ final[name][1]):
            for gx in range(box[0] // grid, box[2] // grid + 1):
                for gy in range(box[1] // grid, box[3] // grid + 1):
                    rerouted_bins.setdefault((gx, gy), []).append((name, box))

    def nearest_rerouted(name):
        best = None
        for box in boxes(start[name][1] ^ final[name][1]):
            for gx in range(box[0] // grid - 1, box[2] // grid + 2):
                for gy in range(box[1] // grid - 1, box[3] // grid + 2):
                    for other_name, other in rerouted_bins.get((gx, gy), ()):
                        if other_name == name:
                            continue
                        d = box_distance(box, other)
                        best = d if best is None or d < best else best
        return best

    def nearest(wires):
        best = None
        for box in boxes(wires):
            for gx in range(box[0] // grid - 1, box[2] // grid + 2):
                for gy in range(box[1] // grid - 1, box[3] // grid + 2):
                    for other in bins.get((gx, gy), ()):
                        d = box_distance(box, other)
                        best = d if best is None or d < best else best
        return best

    far = []
    on_changed_cell = [n for n in rerouted
                       if any(inst in changed_cells for inst, _ in final[n][0])]
    histogram = {"0": 0, "<=2": 0, "<=5": 0, "<=20": 0, f">20 or none within 50": 0}
    for name in rerouted:
        changed = start[name][1] ^ final[name][1]
        distance = nearest(changed)
        um = None if distance is None else distance / dbu
        if um is None or um > args.near:
            far.append((name, um))
        if um is None or um > 20:
            histogram[">20 or none within 50"] += 1
        elif um == 0:
            histogram["0"] += 1
        elif um <= 2:
            histogram["<=2"] += 1
        elif um <= 5:
            histogram["<=5"] += 1
        else:
            histogram["<=20"] += 1

    print(f"nets in start {len(start)}, in final {len(final)}")
    print(f"kept {kept}, removed {len(removed)}, added {len(added)}, reconnected {len(reconnected)}, "
          f"rerouted with the same pins {len(rerouted)}")
    print("distance from a rerouted net's changed wires to the nearest wire of a removed, added or "
          "reconnected net (um): " + ", ".join(f"{k}: {v}" for k, v in histogram.items()))
    print(f"cells other than fill removed, resized or moved: {len(changed_cells)}; rerouted nets with a pin on one of them: "
          f"{len(on_changed_cell)}")
    for name, um in far:
        mark = ", pin on a changed cell" if name in on_changed_cell else ""
        changed = start[name][1] ^ final[name][1]
        spans = list(boxes(changed))
        width = (max(b[2] for b in spans) - min(b[0] for b in spans)) / dbu
        height = (max(b[3] for b in spans) - min(b[1] for b in spans)) / dbu
        second = nearest_rerouted(name)
        second = "none within 50 um" if second is None else f"{second / dbu:.2f} um"
        print(f"far: {name} {'none within 50 um' if um is None else f'{um:.2f} um'}{mark}; "
              f"{len(changed)} wire elements changed within {width:.2f} x {height:.2f} um; "
              f"nearest changed wire of another rerouted net {second}")
    print(f"compare_routes: {len(rerouted)} rerouted, {len(far)} farther than {args.near:g} um from an ECO net")


if __name__ == "__main__":
    main()
