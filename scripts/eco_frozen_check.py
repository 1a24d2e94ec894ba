#!/usr/bin/env python3
import argparse
import re
import sys

SECTIONS = ("COMPONENTS", "NETS", "SPECIALNETS")
FROZEN_DEFAULT = "M7 V7 M8 V8 M9 V9 V6 Pad"


def read_def(path):
    header = []
    sections = {name: [] for name in SECTIONS}
    other = {}
    current = None
    entry = []
    with open(path) as channel:
        for line in channel:
            text = line.strip()
            word = text.split(" ", 1)[0] if text else ""
            if current is None:
                if word in SECTIONS:
                    current = word
                    continue
                if word in ("VIAS", "PINS", "BLOCKAGES", "NONDEFAULTRULES", "REGIONS", "GROUPS"):
                    current = word
                    other[word] = []
                    continue
                header.append(text)
                continue
            if text == "END " + current:
                current = None
                continue
            if current not in SECTIONS:
                other[current].append(text)
                continue
            entry.append(text)
            if text.endswith(";"):
                sections[current].append(" ".join(entry))
                entry = []
    return header, sections, other


def components(entries):
    cells = {}
    for entry in entries:
        tokens = entry.split()
        name, master = tokens[1], tokens[2]
        place = re.search(r"\+ (PLACED|FIXED|COVER|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", entry)
        cells[name] = (master, place.groups() if place else None)
    return cells


# one net entry: its connections and its wiring, one statement for each ROUTED or NEW element
def net_entry(entry):
    entry = entry.rstrip(";").strip()
    head, _, wiring = entry.partition("+ ROUTED")
    tokens = head.split()
    name = tokens[1]
    connections = frozenset(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head))
    statements = []
    if wiring:
        wiring = re.split(r"\s\+\s(?:SOURCE|USE|WEIGHT|PROPERTY|NONDEFAULTRULE|SHIELDNET|FIXEDBUMP)\b", wiring)[0]
        for part in re.split(r"\bNEW\b", wiring):
            part = " ".join(part.split())
            if part:
                statements.append(part)
    return name, connections, statements


def special_entry(entry):
    entry = entry.rstrip(";").strip()
    name = entry.split()[1]
    statements = []
    for block in re.split(r"\+ (?:ROUTED|FIXED|COVER|SHIELD \S+)\b", entry)[1:]:
        block = re.split(r"\s\+\s(?:USE|SOURCE|WEIGHT|PROPERTY)\b", block)[0]
        for part in re.split(r"\bNEW\b", block):
            part = " ".join(part.split())
            if part:
                statements.append(part)
    return name, statements


def via_layers(vias):
    layers = {}
    for line in vias:
        match = re.match(r"- (\S+)", line)
        if not match:
            continue
        found = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", line)
        if found:
            layers[match.group(1)] = set(found.groups())
        else:
            layers[match.group(1)] = set(re.findall(r"\+ RECT (\S+)", line))
    return layers


def statement_layers(statement, vias):
    tokens = statement.split()
    used = {tokens[0]}
    for token in tokens[1:]:
        if token in vias:
            used |= vias[token]
        else:
            match = re.fullmatch(r"VIA(\d)(\d)", token)
            if match:
                low, high = match.groups()
                used |= {"M" + low, "V" + low, "M" + high}
    return used


def frozen_part(statements, vias, frozen):
    return sorted(s for s in statements if statement_layers(s, vias) & frozen)


def compare(base_path, eco_path, frozen):
    base_header, base, base_other = read_def(base_path)
    eco_header, eco, eco_other = read_def(eco_path)
    vias = via_layers(base_other.get("VIAS", []))
    vias.update(via_layers(eco_other.get("VIAS", [])))
    result = {}

    # placement
    base_cells = components(base["COMPONENTS"])
    eco_cells = components(eco["COMPONENTS"])
    result["cells_added"] = sorted(set(eco_cells) - set(base_cells))
    result["cells_removed"] = sorted(set(base_cells) - set(eco_cells))
    common = set(base_cells) & set(eco_cells)
    result["cells_resized"] = sorted(n for n in common if base_cells[n][0] != eco_cells[n][0])
    result["cells_moved"] = sorted(n for n in common if base_cells[n][1] != eco_cells[n][1])

    # signal nets
    base_nets = {}
    for entry in base["NETS"]:
        name, connections, statements = net_entry(entry)
        base_nets[name] = (connections, statements)
    eco_nets = {}
    for entry in eco["NETS"]:
        name, connections, statements = net_entry(entry)
        eco_nets[name] = (connections, statements)
    result["nets_added"] = sorted(set(eco_nets) - set(base_nets))
    result["nets_removed"] = sorted(set(base_nets) - set(eco_nets))
    both = set(base_nets) & set(eco_nets)
    reconnected = {n for n in both if base_nets[n][0] != eco_nets[n][0]}
    reconnected |= set(result["nets_added"]) | set(result["nets_removed"])
    result["nets_reconnected"] = sorted(reconnected)
    rerouted = {n for n in both if sorted(base_nets[n][1]) != sorted(eco_nets[n][1])}
    rerouted |= {n for n in result["nets_added"] if eco_nets[n][1]}
    rerouted |= {n for n in result["nets_removed"] if base_nets[n][1]}
    result["nets_rerouted"] = sorted(rerouted)
    result["nets_rerouted_unconnected_change"] = sorted(rerouted - reconnected)

    # frozen layers: every shape of every net, the supply nets too
    changed = set()
    for name in set(base_nets) | set(eco_nets):
        before = frozen_part(base_nets.get(name, (None, []))[1], vias, frozen)
        after = frozen_part(eco_nets.get(name, (None, []))[1], vias, frozen)
        if before != after:
            changed.add(name)
    base_special = dict(special_entry(e) for e in base["SPECIALNETS"])
    eco_special = dict(special_entry(e) for e in eco["SPECIALNETS"])
    for name in set(base_special) | set(eco_special):
        if sorted(base_special.get(name, [])) != sorted(eco_special.get(name, [])):
            result.setdefault("special_nets_changed", []).append(name)
        before = frozen_part(base_special.get(name, []), vias, frozen)
        after = frozen_part(eco_special.get(name, []), vias, frozen)
        if before != after:
            changed.add(name)
    result["frozen_layer_nets_changed"] = sorted(changed)
    result.setdefault("special_nets_changed", [])

    # everything outside cells and nets: outline, rows, tracks, pins, blockages, vias, rules
    strip = lambda lines: [l for l in lines if not re.match(r"(COMPONENTS|NETS|SPECIALNETS) \d+ ;", l)]
    sections = [] if strip(base_header) == strip(eco_header) else ["header"]
    for name in sorted(set(base_other) | set(eco_other)):
        if base_other.get(name) != eco_other.get(name):
            sections.append(name)
    result["sections_changed"] = sections
    return result


def main():
    parser = argparse.ArgumentParser(description="compare a metal-only change with its base layout")
    parser.add_argument("base")
    parser.add_argument("eco")
    parser.add_argument("--frozen", default=FROZEN_DEFAULT, help="layers whose shapes must not change")
    parser.add_argument("--report", help="file for the full lists")
    args = parser.parse_args()
    result = compare(args.base, args.eco, set(args.frozen.split()))

    failing = ["cells_added", "cells_removed", "cells_resized", "cells_moved", "nets_rerouted_unconnected_change",
               "frozen_layer_nets_changed", "special_nets_changed", "sections_changed"]
    lines = []
    for key, names in result.items():
        shown = " ".join(names[:8]) + (" ..." if len(names) > 8 else "")
        lines.append(f"{key} {len(names)} {shown}".rstrip())
    faults = [key for key in failing if result[key]]
    lines.append("frozen check " + ("FAIL: " + " ".join(faults) if faults else "PASS"))
    print("\n".join(lines))
    if args.report:
        with open(args.report, "w") as channel:
            for key, names in result.items():
                channel.write(f"{key} {len(names)}\n")
                for name in names:
                    channel.write(f"  {name}\n")
            channel.write(lines[-1] + "\n")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
