#!/usr/bin/env python3
"""Apply a pin list of eco/ to a copy of a flat netlist and report it per spare group.

eco_apply.py CHANGES NETLIST OUTPUT [--def DEF]

CHANGES holds one line per pin: group, instance, pin, net (tab-separated, # starts a comment). With --def the gate
count and the Manhattan wire length of each group are printed from the cell origins in DEF.
"""

import re
import sys
from collections import defaultdict

TIE_NET = re.compile(r"^spare_(\d+)_(high|low)$")


def read_changes(path):
    changes = []
    for number, line in enumerate(open(path), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.rstrip("\n").split("\t")
        if len(fields) != 4 or not all(fields):
            sys.exit(f"{path}:{number}: expected group, instance, pin and net separated by tabs")
        changes.append((number, *fields))
    return changes


def statements(text):
    # instance statements with their span: cell, name, ordered connections
    pattern = re.compile(r"\n(\s*)(\w+)\s+(\\\S+\s|\w+)\s*\((.*?)\);", re.S)
    for match in pattern.finditer(text):
        if match.group(2) in ("module", "input", "output", "wire", "assign"):
            continue
        pins = re.findall(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]*)\s*\)", match.group(4))
        yield match, match.group(2), match.group(3).strip().lstrip("\\"), [(p, n.strip()) for p, n in pins]


def escape(name):
    return "\\" + name + " " if re.search(r"[^\w]", name) else name


def main():
    if len(sys.argv) < 4:
        print(__doc__)
        return 2
    changes_path, netlist, output = sys.argv[1:4]
    def_path = sys.argv[sys.argv.index("--def") + 1] if "--def" in sys.argv else None
    changes = read_changes(changes_path)
    text = open(netlist).read()

    by_instance = defaultdict(dict)
    groups = {}
    problems = []
    for number, group, instance, pin, net in changes:
        if pin in by_instance[instance]:
            problems.append(f"line {number}: {instance}/{pin} is listed twice")
        by_instance[instance][pin] = net
        spare = re.match(r"^spare_(\d+)_", instance)
        if spare and group != str(int(spare.group(1))):
            problems.append(f"line {number}: {instance} is not in group {group}")
        if not spare and group != "-":
            problems.append(f"line {number}: {instance} is no spare cell, so its group is -")
        tie = TIE_NET.match(net)
        if tie and (not spare or tie.group(1) != spare.group(1)):
            problems.append(f"line {number}: {instance}/{pin} is tied to another group's tie cell")
        groups[instance] = group

    # existing nets, and the instances found
    declared = set(re.findall(r"\n\s*wire\s+(?:\[\d+:\d+\]\s*)?(\\\S+\s|\w+)\s*;", text))
    declared = {name.strip().lstrip("\\") for name in declared}
    declared.update(name.strip() for name in re.findall(r"\n\s*(?:input|output)\s+(?:\[\d+:\d+\]\s*)?(\w+)", text))
    found = {}
    pieces = []
    last = 0
    old_connections = {}
    all_nets = set()
    for match, cell, name, pins in statements(text):
        for _, net in pins:
            all_nets.add(net.lstrip("\\"))
        if name not in by_instance:
            continue
        found[name] = cell
        old_connections[name] = dict(pins)
        updated = dict(pins)
        for pin, net in by_instance[name].items():
            if pin not in updated and not name.startswith("spare_"):
                problems.append(f"{name}/{pin} does not exist on the cell")
            updated[pin] = net
        if name.startswith("spare_"):
            # a used spare is listed whole, so no input is left on a tie that the file does not name
            for pin, net in pins:
                if pin not in by_instance[name]:
                    problems.append(f"{name}/{pin} ({net}) is not listed")
        order = [pin for pin, _ in pins] + [pin for pin in by_instance[name] if pin not in dict(pins)]
        body = ",\n    ".join(f".{pin}({escape(updated[pin].lstrip(chr(92)))})" for pin in order)
        pieces.append(text[last:match.start()])
        pieces.append(f"\n{match.group(1)}{cell} {escape(name)} ({body});")
        last = match.end()
    pieces.append(text[last:])
    for instance in by_instance:
        if instance not in found:
            problems.append(f"{instance} is not in the netlist")

    # new nets are named eco_ and declared once
    new_nets = sorted({net for pins in by_instance.values() for net in pins.values() if net not in all_nets})
    for net in new_nets:
        if not net.startswith("eco_"):
            problems.append(f"{net} is neither in the netlist nor named eco_")
    for pins in by_instance.values():
        for net in pins.values():
            if net.startswith("eco_") and net in all_nets:
                problems.append(f"{net} is already in the netlist")
    patched = "".join(pieces)
    first_instance = re.search(r"\n\s*\w+\s+(\\\S+\s|\w+)\s*\(\.", patched)
    declaration = "".join(f"\n wire {net};" for net in new_nets)
    patched = patched[:first_instance.start()] + declaration + patched[first_instance.start():]
    if problems:
        for problem in problems:
            print(f"FAIL {problem}")
        print(f"eco-apply: FAIL, {len(problems)} problems")
        return 1
    open(output, "w").write(patched)
    print(f"eco-apply: {len(changes)} pins on {len(by_instance)} cells, {len(new_nets)} new nets, written to {output}")

    if def_path:
        report(changes, by_instance, groups, found, old_connections, text, def_path)
    return 0


def report(changes, by_instance, groups, found, old_connections, text, def_path):
    origins = {}
    inside = False
    for line in open(def_path):
        if line.startswith("COMPONENTS"):
            inside = True
            continue
        if line.startswith("END COMPONENTS"):
            break
        match = inside and re.match(r"\s*-\s+(\S+)\s+\S+.*?\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
        if match:
            origins[match.group(1).replace("\\", "")] = (int(match.group(2)) / 1000, int(match.group(3)) / 1000)

    # pins of every net that the change touches, before and after
    pins_before = defaultdict(set)
    for match, cell, name, pins in statements(text):
        for pin, net in pins:
            pins_before[net.lstrip("\\")].add((name, pin))
    pins_after = defaultdict(set, {net: set(pins) for net, pins in pins_before.items()})
    for instance, pins in by_instance.items():
        for pin, net in pins.items():
            old = old_connections[instance].get(pin)
            if old:
                pins_after[old.lstrip("\\")].discard((instance, pin))
            pins_after[net].add((instance, pin))

    def place(pin):
        return origins[pin[0]]

    # a new net counts its half perimeter; an old net counts each added pin to the nearest pin it had
    length = defaultdict(float)
    for net in sorted({net for pins in by_instance.values() for net in pins.values()}):
        if TIE_NET.match(net):
            continue
        added = pins_after[net] - pins_before.get(net, set())
        if not added:
            continue
        owner = next(groups[pin[0]] for pin in sorted(pins_after[net]) if pin[0] in groups)
        if net.startswith("eco_"):
            xs = [place(pin)[0] for pin in pins_after[net]]
            ys = [place(pin)[1] for pin in pins_after[net]]
            length[owner] += max(xs) - min(xs) + max(ys) - min(ys)
        else:
            for pin in added:
                x, y = place(pin)
                length[groups[pin[0]]] += min(abs(x - place(other)[0]) + abs(y - place(other)[1])
                                              for other in pins_before[net])
    cells = defaultdict(list)
    for instance, group in groups.items():
        cells[group].append(instance)
    for group in sorted(cells, key=lambda g: (g == "-", g.zfill(3))):
        logic = [name for name in cells[group] if name.startswith("spare_") and "_flop_" not in name]
        flops = [name for name in cells[group] if "_flop_" in name]
        print(f"group {group}: {len(logic)} gates, {len(flops)} flops, {length[group]:.1f} um "
              f"({', '.join(sorted(cells[group]))})")

    # tie cells that keep no load
    for group in sorted({g for g in groups.values() if g != "-"}, key=int):
        for kind in ("high", "low"):
            net = f"spare_{int(group):02d}_{kind}"
            loads = [pin for pin in pins_after.get(net, set()) if pin[1] not in ("H", "L")]
            print(f"tie {net}: {len(loads)} loads left")


if __name__ == "__main__":
    sys.exit(main())
