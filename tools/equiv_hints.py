#!/usr/bin/env python3
"""Search hints for the equivalence tool when a netlist holds registers that synthesis did not name.

usage: tools/equiv_hints.py STAGES OUT REGISTERS NETLIST

Copies the stages folder that synthesis wrote (STAGES) to OUT and, in its register ladder (ladder.txt), gives each
register named in REGISTERS (lines of 'RTL register<TAB>instance', '#' starts a comment) the instance of NETLIST
that holds it, such as a spare flop of a metal-only change. The tool believes nothing in its hints, so a wrong line
can only leave the search without an answer, never make a pass. Fails when a register is not kept exactly once in
the ladder, when an instance is not in NETLIST, or when the file lists nothing.
"""
import re
import shutil
import sys


def main():
    if len(sys.argv) != 5:
        sys.exit(__doc__.strip().splitlines()[2])
    stages, out, registers, netlist = sys.argv[1:]
    wanted = {}
    for number, line in enumerate(open(registers), 1):
        line = line.split("#", 1)[0].strip()
        if not line:
            continue
        fields = line.split("\t")
        if len(fields) != 2 or fields[0] in wanted:
            sys.exit(f"equiv-hints: {registers}:{number}: want 'register<TAB>instance' once for each register")
        wanted[fields[0]] = fields[1]
    if not wanted:
        sys.exit(f"equiv-hints: {registers} names no register")

    text = open(netlist).read()
    for instance in wanted.values():
        if not re.search(r"\s" + re.escape(instance) + r"\s*\(", text):
            sys.exit(f"equiv-hints: {instance} is not an instance of {netlist}")

    shutil.rmtree(out, ignore_errors=True)
    shutil.copytree(stages, out)
    ladder = f"{out}/ladder.txt"
    lines = open(ladder).read().splitlines(keepends=True)
    found = {name: 0 for name in wanted}
    for index, line in enumerate(lines):
        fields = line.rstrip("\n").split("\t")
        if len(fields) >= 3 and fields[0] in wanted:
            if fields[1] != "kept":
                sys.exit(f"equiv-hints: {fields[0]} is {fields[1]}, not kept, in {stages}/ladder.txt")
            fields[2] = wanted[fields[0]]
            found[fields[0]] += 1
            lines[index] = "\t".join(fields) + "\n"
    missing = [name for name, count in found.items() if count != 1]
    if missing:
        shutil.rmtree(out)
        sys.exit(f"equiv-hints: not kept exactly once in {stages}/ladder.txt: {' '.join(missing)}")
    open(ladder, "w").writelines(lines)
    print(f"equiv-hints: {len(wanted)} registers given their instances in {out}")


if __name__ == "__main__":
    main()
