#!/usr/bin/env python3
# Kit update views

import argparse
import itertools
import os
import re
import sys

PREFIX = "sky130_fd_sc_hd__"
CORNERS = ("ss_100C_1v60", "tt_025C_1v80", "ff_n40C_1v95")
RC_CORNERS = ("min", "nom", "max")
SCALED_LAYERS = ("met1", "met2", "met3")
SCALE = 1.10

DELAY_FAMILIES = ("dlygate4sd", "dlymetal6s")
CLOCK_FAMILIES = ("clkbuf", "clkinv", "clkdlybuf4s", "lpflow_clkbufkapwr", "lpflow_clkinvkapwr")
FORMS_2111 = {
    "a2111o": lambda a1, a2, b1, c1, d1: (a1 and a2) or b1 or c1 or d1,
    "a2111oi": lambda a1, a2, b1, c1, d1: not ((a1 and a2) or b1 or c1 or d1),
    "o2111a": lambda a1, a2, b1, c1, d1: (a1 or a2) and b1 and c1 and d1,
    "o2111ai": lambda a1, a2, b1, c1, d1: not ((a1 or a2) and b1 and c1 and d1),
}


class KitError(Exception):
    pass


def say(message):
    print(f"kit_update: {message}", flush=True)


# Liberty functions

def parse_function(text):
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!'&*|+^()]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            inner = primary()
            node = ("not", inner)
        elif token == "(":
            node = disjunction()
            if take() != ")":
                raise KitError(f"unbalanced function {text!r}")
        elif token in ("0", "1"):
            node = ("const", token == "1")
        elif re.match(r"[A-Za-z_]", token):
            node = ("pin", token)
        else:
            raise KitError(f"cannot read function {text!r}")
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def conjunction():
        node = primary()
        while peek() in ("&", "*") or (peek() is not None and peek() not in ("|", "+", "^", ")")):
            if peek() in ("&", "*"):
                take()
            node = ("and", node, primary())
        return node

    def exclusive():
        node = conjunction()
        while peek() == "^":
            take()
            node = ("xor", node, conjunction())
        return node

    def disjunction():
        node = exclusive()
        while peek() in ("|", "+"):
            take()
            node = ("or", node, exclusive())
        return node

    tree = disjunction()
    if position != len(tokens):
        raise KitError(f"cannot read function {text!r}")
    return tree


def evaluate(node, values):
    kind = node[0]
    if kind == "pin":
        return values[node[1]]
    if kind == "const":
        return node[1]
    if kind == "not":
        return not evaluate(node[1], values)
    left, right = evaluate(node[1], values), evaluate(node[2], values)
    return {"and": left and right, "or": left or right, "xor": left != right}[kind]


def truth_table(function, inputs):
    tree = parse_function(function)
    return tuple(bool(evaluate(tree, dict(zip(inputs, row)))) for row in itertools.product((False, True), repeat=len(inputs)))


# Liberty cells

def read_liberty(path):
    cells = {}
    cell = pin = None
    depth = cell_depth = pin_depth = 0
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            match = re.match(r'cell\s*\(\s*"?([^")]+)"?\s*\)\s*\{', text)
            if match and cell is None:
                cell = {"name": match[1], "pins": {}}
                cell_depth = depth
            elif cell is not None and pin is None:
                match = re.match(r'pin\s*\(\s*"?([^")]+)"?\s*\)\s*\{', text)
                if match:
                    pin = {"name": match[1]}
                    pin_depth = depth
            elif pin is not None and depth == pin_depth + 1:
                match = re.match(r'(direction|function)\s*:\s*"?([^";]*)"?\s*;', text)
                if match:
                    pin[match[1]] = match[2].strip()
            depth += text.count("{") - text.count("}")
            if pin is not None and depth <= pin_depth:
                cell["pins"][pin["name"]] = pin
                pin = None
            if cell is not None and depth <= cell_depth:
                cells[cell["name"]] = cell
                cell = None
    if not cells:
        raise KitError(f"{path} holds no cell")
    return cells


def classify(cell):
    name = cell["name"]
    if not name.startswith(PREFIX):
        return None
    match = re.match(r"(.+)_(\d+)$", name[len(PREFIX):])
    if not match:
        return None
    family, drive = match[1], int(match[2])
    inputs = sorted(pin["name"] for pin in cell["pins"].values() if pin.get("direction") == "input")
    outputs = [pin for pin in cell["pins"].values() if pin.get("direction") == "output" and pin.get("function")]
    if len(outputs) != 1:
        return None
    function = outputs[0]["function"]
    kind = None
    if not set(re.findall(r"[A-Za-z_][A-Za-z0-9_]*", function)) <= set(inputs):
        return None
    if len(inputs) == 1:
        table = truth_table(function, inputs)
        kind = {(False, True): "buffer", (True, False): "inverter"}.get(table)

    # Match the 2111 forms under any order of the five inputs
    if len(inputs) == 5:
        table = truth_table(function, inputs)
        for form, rule in FORMS_2111.items():
            for order in itertools.permutations(range(5)):
                reference = tuple(bool(rule(*[row[index] for index in order]))
                                  for row in itertools.product((False, True), repeat=5))
                if reference == table:
                    kind = form
                    break
            if kind:
                break

    reason = None
    if kind == "buffer" and family.startswith(DELAY_FAMILIES):
        reason = "delay buffer"
    elif kind in ("buffer", "inverter") and drive == 1 and re.search(r"(^|_)clk", family):
        reason = f"clock {kind} of drive 1"
    elif kind in FORMS_2111:
        reason = f"{kind} function"
    return {"family": family, "drive": drive, "kind": kind, "reason": reason}


def banned_cells(liberty_paths):
    lists = {}
    missing = []
    for path in liberty_paths:
        cells = read_liberty(path)
        banned = {}
        for cell in cells.values():
            found = classify(cell)
            if found and found["reason"]:
                banned[cell["name"]] = found
        say(f"{os.path.basename(path)}: {len(cells)} cells, {len(banned)} banned")

        # Stop when an announced family has no cell of its function and drive
        families = {found["family"] for found in banned.values()}
        forms = {found["kind"] for found in banned.values()}
        for family in DELAY_FAMILIES:
            if not any(name.startswith(family) for name in families):
                missing.append(f"{os.path.basename(path)}: no delay buffer of the {family} family")
        for family in CLOCK_FAMILIES:
            pattern = family + r"\d+" if family == "clkdlybuf4s" else re.escape(family)
            if not any(re.fullmatch(pattern, name) for name in families):
                missing.append(f"{os.path.basename(path)}: no drive-1 buffer or inverter of the {family} family")
        for form in FORMS_2111:
            if form not in forms:
                missing.append(f"{os.path.basename(path)}: no cell of the {form} function")
        lists[path] = banned
    if missing:
        raise KitError("the Liberty lacks cells that the update bans:\n  " + "\n  ".join(missing))

    # Stop when the corners disagree
    names = [sorted(banned) for banned in lists.values()]
    if any(other != names[0] for other in names[1:]):
        raise KitError("the corners' Liberty files ban different cells")
    return lists[liberty_paths[0]]


# Layer RC

def update_layer_rc(source, target):
    lines = open(source).read().splitlines()
    changes = []
    for index, line in enumerate(lines):
        match = re.match(r"(\s*set_layer_rc\s+.*-layer\s+)(\S+)(\s.*)$", line)
        if not match or match[2] not in SCALED_LAYERS:
            continue
        capacitance = re.search(r"(-capacitance\s+)(\S+)", line)
        if not capacitance:
            raise KitError(f"{source}: {match[2]} has no -capacitance")
        old = float(capacitance[2])
        new = old * SCALE
        lines[index] = line[:capacitance.start(2)] + f"{new:.6e}" + line[capacitance.end(2):]
        changes.append((match[2], old, new))
    found = {layer for layer, _, _ in changes}
    if missing := [layer for layer in SCALED_LAYERS if layer not in found]:
        raise KitError(f"{source}: no set_layer_rc capacitance for {', '.join(missing)}")
    if len(changes) != len(SCALED_LAYERS):
        raise KitError(f"{source}: a layer has more than one capacitance line")
    header = [f"# Generated by scripts/kit_update.py from {source}",
              f"# met1, met2 and met3 capacitance times {SCALE:.2f}; do not edit"]
    write(target, "\n".join(header + lines) + "\n")
    return changes


# Extraction rules

def routing_layers(tech_lef):
    layers = []
    name = None
    for line in open(tech_lef):
        words = line.split()
        if len(words) == 2 and words[0] == "LAYER" and name is None:
            name = words[1]
            kind = width = None
        elif name and words[:1] == ["TYPE"]:
            kind = words[1]
        elif name and words[:1] == ["WIDTH"] and width is None and len(words) >= 2:
            width = float(words[1])
        elif name and words[:2] == ["END", name]:
            if kind == "ROUTING":
                layers.append((name, width))
            name = None
    return layers


def update_rules(source, target, levels):
    lines = open(source).read().splitlines()
    header = re.compile(r"Metal (\d+) (RESOVER|OVER \d+ UNDER|OVERUNDER|OVER|UNDER|DIAGUNDER)\b")
    table = None
    tables = {}
    samples = {}
    out = []
    for line in lines:
        words = line.split()
        if match := header.match(line):
            table = (int(match[1]), match[2], line.strip())
        elif words[:1] == ["DIST"]:
            width = float(words[words.index("width") + 1])
        elif words[:2] == ["END", "DIST"]:
            table = None
        elif table and len(words) == 4 and table[0] in levels and table[1] != "RESOVER":
            try:
                distance, coupling, fringe, resistance = (float(word) for word in words)
            except ValueError:
                raise KitError(f"{source}: cannot read row '{line}' of {table[2]}")
            layer, expected = levels[table[0]]
            if abs(width - expected) > 1e-6:
                raise KitError(f"{source}: {table[2]} has width {width}, {layer} is {expected} um wide")
            kind = "OVERUNDER" if table[1].startswith("OVER ") else table[1]
            tables.setdefault(layer, {}).setdefault(kind, set()).add(table[2])
            new = [distance, coupling * SCALE, fringe * SCALE, resistance]
            samples.setdefault(layer, (table[2], line.strip(), " ".join(f"{value:g}" for value in new)))
            line = " ".join(f"{value:g}" for value in new)
        out.append(line)

    # Stop when a layer lacks a capacitance table
    missing = [f"{layer} {kind}" for layer, _ in levels.values() for kind in ("OVER", "UNDER", "DIAGUNDER")
               if not tables.get(layer, {}).get(kind)]
    if missing:
        raise KitError(f"{source}: no capacitance rows for {', '.join(missing)}")
    write(target, "\n".join(out) + "\n")
    counts = {layer: sum(len(names) for names in kinds.values()) for layer, kinds in tables.items()}
    return counts, samples


def check_rules(source, target, levels):
    old, new = open(source).read().splitlines(), open(target).read().splitlines()
    if len(old) != len(new):
        raise KitError(f"{target}: {len(new)} lines, {len(old)} in the kit's")
    changed = 0
    for before, after in zip(old, new):
        if before.split() == after.split():
            continue
        ratios = [float(b) / float(a) for a, b in zip(before.split(), after.split()) if float(a) != 0]
        if any(abs(ratio - 1) > 1e-5 and abs(ratio - SCALE) > 1e-4 for ratio in ratios):
            raise KitError(f"{target}: row '{after}' is not '{before}' scaled by {SCALE}")
        changed += 1
    return changed


def write(path, text):
    os.makedirs(os.path.dirname(path), exist_ok=True)
    with open(path + ".tmp", "w") as handle:
        handle.write(text)
    os.replace(path + ".tmp", path)


def main():
    pdk = os.environ.get("PDK_ROOT", "/opt/pdk")
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "sky130hd")
    libraries = os.path.join(pdk, "sky130A", "libs.ref", "sky130_fd_sc_hd", "lib")
    rules_prefix = os.path.join(pdk, "sky130A", "libs.tech", "openlane", "rules.openrcx.sky130A")
    parser = argparse.ArgumentParser(description="Write the kit update's views under build/kit_update")
    parser.add_argument("--out", default="build/kit_update")
    parser.add_argument("--liberty", nargs="+",
                        default=[os.path.join(libraries, f"{PREFIX}{corner}.lib") for corner in CORNERS])
    parser.add_argument("--layer-rc", default=os.path.join(platform, "setRC.tcl"))
    parser.add_argument("--tech-lef", default=os.path.join(platform, "lef", "sky130_fd_sc_hd.tlef"))
    parser.add_argument("--rules", nargs="+",
                        default=[f"{rules_prefix}.{corner}.calibre" for corner in RC_CORNERS],
                        help="OpenRCX rules, one for each of .min., .nom. and .max.")
    args = parser.parse_args()
    record = []

    try:
        for path in args.liberty + [args.layer_rc, args.tech_lef] + args.rules:
            if not os.path.isfile(path):
                raise KitError(f"cannot read {path}")

        # Write the banned cells as a don't-use list
        banned = banned_cells(args.liberty)
        write(os.path.join(args.out, "dont_use.txt"),
              "# Generated by scripts/kit_update.py: cells that the kit update bans\n" + "\n".join(sorted(banned)) + "\n")
        for name, found in sorted(banned.items()):
            say(f"ban {name:45s} {found['reason']}")
        say(f"{len(banned)} banned cells written to {args.out}/dont_use.txt")
        record.append(f"banned_cells {len(banned)}")
        for reason in ("delay buffer", "clock buffer", "clock inverter"):
            record.append(f"banned_{reason.replace(' ', '_')}s {sum(1 for found in banned.values() if found['reason'].startswith(reason))}")
        record.append(f"banned_2111_gates {sum(1 for found in banned.values() if found['kind'] in FORMS_2111)}")

        # Raise met1 to met3 capacitance in the flow's layer RC
        for layer, old, new in update_layer_rc(args.layer_rc, os.path.join(args.out, "setRC.tcl")):
            say(f"layer RC {layer}: {old:.5e} -> {new:.5e} pF/um")
            record.append(f"layer_rc_{layer}_pf_per_um {old:.5e} {new:.5e}")

        # Raise met1 to met3 capacitance in each corner's extraction rules
        # The rules count routing levels from li1, so each level is found by name and width in the technology LEF.
        layers = routing_layers(args.tech_lef)
        levels = {index + 1: (name, width) for index, (name, width) in enumerate(layers) if name in SCALED_LAYERS}
        if len(levels) != len(SCALED_LAYERS):
            raise KitError(f"{args.tech_lef}: routing layers {', '.join(SCALED_LAYERS)} not all found")
        seen = set()
        for path in args.rules:
            corner = re.search(r"\.(min|nom|max)\.", os.path.basename(path))
            if not corner or corner[1] in seen:
                raise KitError(f"{path}: expected one rules file for each of .min., .nom. and .max.")
            seen.add(corner[1])
            target = os.path.join(args.out, os.path.basename(path))
            counts, samples = update_rules(path, target, levels)
            changed = check_rules(path, target, levels)
            say(f"rules {corner[1]}: {changed} rows scaled in "
                + ", ".join(f"{layer} {counts[layer]} tables" for layer in SCALED_LAYERS))
            for layer in SCALED_LAYERS:
                table, before, after = samples[layer]
                record.append(f"rules_{corner[1]}_{layer} '{table}' first row: {before} -> {after}")
        if missing := [corner for corner in RC_CORNERS if corner not in seen]:
            raise KitError(f"no rules file for the {', '.join(missing)} corner")
    except (KitError, OSError) as error:
        say(f"ERROR: {error}")
        return 1

    write(os.path.join(args.out, "kit_update.txt"),
          "# Generated by scripts/kit_update.py\n" + "\n".join(record) + "\n")
    say(f"record written to {args.out}/kit_update.txt")
    return 0


if __name__ == "__main__":
    sys.exit(main())
