#!/usr/bin/env python3
"""Write one hand-off report from a check's log or the sign-off report, or fail without writing it.

handoff_reports.py rules RULES_LOG OUT
handoff_reports.py idle-power POWER_LOG OUT
handoff_reports.py drop SIGNOFF_REPORT_JSON FINAL_DEF OUT
"""

import argparse
import hashlib
import json
import os
import pathlib
import re
import sys

RULES = ("clock_trunk_layers", "padding", "reserved_m7_tracks")
RAILS = ("VDD", "VSS")
DROP_TEXT = re.compile(r"^([0-9.]+) % \(at most ([0-9.]+)\), ([0-9.]+) mV at (\S+) \(([-0-9.]+), ([-0-9.]+)\)$")


def fail(message):
    sys.exit(f"handoff-reports: {message}")


def read_lines(path):
    path = pathlib.Path(path)
    if not path.is_file():
        fail(f"{path} is missing")
    return path.read_text().splitlines()


def write(out, lines):
    out = pathlib.Path(out)
    out.parent.mkdir(parents=True, exist_ok=True)
    partial = out.with_name(out.name + ".tmp")
    partial.write_text("\n".join(lines) + "\n")
    os.replace(partial, out)
    print(f"handoff-reports: wrote {out}")


def rules(arguments):
    lines = read_lines(arguments.log)
    items = [line for line in lines if line.startswith(("PASS ", "FAIL "))]
    names = [line.split()[1] for line in items]
    if sorted(names) != sorted(RULES):
        fail(f"{arguments.log} has the rule lines {names}, expected one each of {list(RULES)}")
    failed = [line for line in items if line.startswith("FAIL ")]
    if failed or "RULES CHECK PASS" not in lines:
        fail(f"{arguments.log} does not pass: " + "; ".join(failed or ["no RULES CHECK PASS line"]))
    write(arguments.out, items + ["RULES CHECK PASS"])


def idle_power(arguments):
    lines = read_lines(arguments.log)
    power = [line for line in lines if line.startswith("POWER ")]
    method = [line for line in lines if line.startswith("METHOD ")]
    items = [line for line in lines if line.startswith(("PASS ", "FAIL "))]
    windows = sorted(line.split()[1] for line in power)
    if windows != ["idle", "idle", "workload", "workload"] or len(method) != 1:
        fail(f"{arguments.log} lacks the power lines of both windows or the method line")
    if len(items) != 1 or not items[0].startswith("PASS idle_power "):
        fail(f"{arguments.log} does not pass: {items}")
    write(arguments.out, power + method + items)


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def drop(arguments):
    path = pathlib.Path(arguments.report)
    if not path.is_file():
        fail(f"{path} is missing: run the sign-off command on this layout first")
    report = json.loads(path.read_text())

    # the figures must come from a run on this very layout, which the report names only inside the project
    layouts = {name: digest for name, digest in report.get("inputs", {}).items() if name.endswith(".def")}
    if not layouts:
        fail(f"{path} names no DEF among its inputs: run the sign-off command on a layout inside the project")
    layout = sha256(arguments.definition)
    judged = [name for name, digest in layouts.items() if digest == layout]
    if not judged:
        fail(f"{path} was made from {', '.join(layouts)}, not from {arguments.definition}")

    check = report.get("checks", {}).get("ir")
    if not check:
        fail(f"{path} has no static drop check")
    if check.get("status") != "pass":
        fail(f"the static drop check in {path} is '{check.get('status')}'")
    rows = []
    for rail in RAILS:
        items = [item for item in check.get("items", []) if item.get("name") == f"drop/{rail}"]
        if len(items) != 1:
            fail(f"{path} has {len(items)} drop items for {rail}")
        found = DROP_TEXT.match(items[0].get("text", ""))
        if not found:
            fail(f"cannot read the {rail} drop '{items[0].get('text')}' in {path}")
        percent, limit, millivolts, place, x, y = found.groups()
        rows.append(f"{rail:<5} {float(percent):8.3f} {float(limit):9.1f} {float(millivolts):8.2f} "
                    f"{float(x):9.3f} {float(y):9.3f}  {place}")

    figures = report.get("figures", {})
    lines = [f"{'rail':<5} {'drop_%':>8} {'limit_%':>9} {'drop_mV':>8} {'x_um':>9} {'y_um':>9}  worst at"] + rows
    if "power_mw" in figures and "macro_power_mw" in figures:
        lines.append(f"power {figures['power_mw']:.1f} mW in all, {figures['macro_power_mw']:.1f} mW of it in the "
                     "macros")
    lines += [f"note: {note}" for note in check.get("notes", [])]
    lines.append(f"sign-off report {path.name} on {judged[0]}, verdict {report.get('verdict')}")
    write(arguments.out, lines)


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    rules_parser = commands.add_parser("rules")
    rules_parser.add_argument("log")
    rules_parser.add_argument("out")
    power_parser = commands.add_parser("idle-power")
    power_parser.add_argument("log")
    power_parser.add_argument("out")
    drop_parser = commands.add_parser("drop")
    drop_parser.add_argument("report")
    drop_parser.add_argument("definition")
    drop_parser.add_argument("out")
    arguments = parser.parse_args()
    {"rules": rules, "idle-power": idle_power, "drop": drop}[arguments.command](arguments)


if __name__ == "__main__":
    main()
