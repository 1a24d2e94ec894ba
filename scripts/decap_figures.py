#!/usr/bin/env python3
import argparse
import math
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

CELLS = [f"DECAPx{size}_ASAP7_75t_{flavour}" for size in (10, 6, 4, 2, 1) for flavour in ("L", "R", "SL")]

# supply and temperature of the kit's Liberty corners
CORNERS = {"TT": (0.70, 25.0), "SS": (0.63, 100.0)}

AC_SWEEP = "dec 5 100meg 1g"
AC_SPREAD_MAX = 0.05
RAIL_MARGIN = 0.05
RUN_SECONDS = 120
EPSILON_0 = 8.8541878128e-12


def fail(message):
    print(f"decap_figures: {message}", file=sys.stderr)
    sys.exit(1)


def kit_paths(flavours):
    root = os.environ.get("PDK_ROOT")
    if not root:
        fail("PDK_ROOT is not set")
    kit = Path(root) / "asap7"
    paths = {
        "osdi": kit / "models/osdi/bsimcmg.osdi",
        "netlists": {flavour: kit / f"netlist/asap7sc7p5t_28_{flavour}.sp" for flavour in flavours},
        "models": {corner: kit / f"models/ngspice/7nm_{corner}.pm" for corner in CORNERS},
    }
    for path in [paths["osdi"], *paths["netlists"].values(), *paths["models"].values()]:
        if not path.is_file():
            fail(f"{path} is missing")
    return paths


def logical_lines(path):
    lines = []
    for line in path.read_text().splitlines():
        if line.startswith("*"):
            continue
        if line.startswith("+") and lines:
            lines[-1] += " " + line[1:]
        else:
            lines.append(line)
    return lines


def read_subcircuits(path):
    subcircuits = {}
    name = None
    for line in logical_lines(path):
        words = line.split()
        if not words:
            continue
        keyword = words[0].lower()
        if keyword == ".subckt":
            name = words[1]
            subcircuits[name] = [line]
        elif name is not None:
            subcircuits[name].append(line)
            if keyword == ".ends":
                name = None
    return subcircuits


# The extracted netlists carry layout coordinates after a dollar sign, and give each fin device a width that the
# compiled BSIM-CMG does not take (nfin sets it). Device names get an N in front so that ngspice hands them to the
# OSDI model.
def cell_netlist(subcircuits, cell):
    pending = [cell]
    done = set()
    devices = []
    text = []
    while pending:
        name = pending.pop()
        if name in done:
            continue
        if name not in subcircuits:
            fail(f"subcircuit {name} is not in the kit's netlist")
        done.add(name)
        for line in subcircuits[name]:
            line = re.split(r"\s\$", line)[0].rstrip()
            words = line.split()
            first = words[0][0].lower()
            if first == "x":
                pending.append(words[-1])
            elif first == "m":
                parameters = dict(word.lower().split("=", 1) for word in words[6:] if "=" in word)
                devices.append((words[5].lower(), float(parameters["l"]), int(parameters.get("nfin", "1")),
                                words[1:4] if name == cell else []))
                line = "N" + " ".join(word for word in words if not word.lower().startswith("w="))
            text.append(line)
    if not devices:
        fail(f"{cell} has no transistors")
    return "\n".join(text) + "\n", devices


def read_models(path):
    models = {}
    name = None
    for line in logical_lines(path):
        words = line.split()
        if words and words[0].lower() == ".model":
            name = words[1].lower()
            line = " ".join(words[3:])
        elif not words:
            continue
        for key, value in re.findall(r"(\w+)\s*=\s*(\S+)", line):
            models.setdefault(name, {})[key.lower()] = float(value)
    return models


# gate-oxide capacitance over the gate area of every device, triple-gate fins
def gate_area_estimate(devices, models):
    total = 0.0
    for model_name, length, fins, _ in devices:
        card = models.get(model_name)
        if card is None:
            fail(f"model {model_name} is not in the model card")
        if card.get("geomod", 0) != 1:
            fail(f"model {model_name} is not a triple-gate fin, so the gate-area estimate does not hold")
        oxide = card.get("epsrox", 3.9) * EPSILON_0 / card["eot"]
        gate_length = length + card.get("xl", 0.0) - 2 * card.get("dlc", 0.0)
        gate_width = 2 * card["hfin"] + card["tfin"]
        total += fins * oxide * gate_length * gate_width
    return total


def read_raw(path):
    if not path.is_file():
        fail(f"{path} was not written")
    lines = path.read_text().splitlines()
    names = []
    points = []
    section = None
    for line in lines:
        if line.startswith("Variables:"):
            section = "variables"
            continue
        if line.startswith("Values:"):
            section = "values"
            continue
        words = line.split()
        if not words:
            continue
        if section == "variables":
            names.append(words[1].lower())
        elif section == "values":
            if len(words) == 2:
                points.append([])
                words = words[1:]
            value = [float(part) for part in words[0].split(",")]
            points[-1].append(complex(value[0], value[1]) if len(value) == 2 else value[0])
    if not names or not points or any(len(point) != len(names) for point in points):
        fail(f"{path} cannot be read")
    return [dict(zip(names, point)) for point in points]


# The tie devices of a decap hold each other on, and the operating point is not unique without a start: n gates and
# p channels start at VDD, p gates and n channels at VSS. The rail check afterwards holds the result to that state.
def nodesets(devices, models, supply):
    start = {}
    for model_name, _, _, (drain, gate, source) in (device for device in devices if device[3]):
        if "type" not in models.get(model_name, {}):
            fail(f"model {model_name} is not in the model card")
        high = models[model_name]["type"] > 0
        start[gate] = supply if high else 0.0
        for node in (drain, source):
            start.setdefault(node, 0.0 if high else supply)
    return " ".join(f"v(xcell.{node})={value}" for node, value in start.items()
                    if node.upper() not in ("VDD", "VSS"))


# The leakage is a few picoamperes through channels with nanovolts across them. Its deck raises every extracted
# resistor to 1 kOhm, which drops nanovolts at that current, because the milliohm contacts of the extraction leave the
# supply current with a solver residual as large as the leakage (twice the true figure on DECAPx2). The capacitance
# deck keeps the extraction as it is.
LEAKAGE_RESISTANCE = "1k"


def leakage_netlist(netlist):
    lines = []
    for line in netlist.splitlines():
        words = line.split()
        if words[0][0].lower() == "r":
            line = " ".join(words[:3] + [LEAKAGE_RESISTANCE])
        lines.append(line)
    return "\n".join(lines) + "\n"


def run_deck(folder, run, cell, title, model, netlist, corner, start, analysis):
    supply, temperature = CORNERS[corner]
    deck = folder / f"{run}.sp"
    deck.write_text(
        f"{cell} {title} at {corner}, {supply} V, {temperature} C\n"
        f".include \"{model}\"\n"
        f"{netlist}"
        f".temp {temperature}\n"
        f"vsupply vdd 0 dc {supply} ac 1\n"
        f"xcell 0 vdd {cell}\n"
        f".nodeset {start}\n"
        ".control\n"
        "set filetype=ascii\n"
        f"{analysis}"
        "quit\n"
        ".endc\n"
        ".end\n")
    log_path = folder / f"{run}.log"
    for stale in folder.glob(f"{run}_*.raw"):
        stale.unlink()
    with open(log_path, "w") as log:
        try:
            status = subprocess.run(["ngspice", "-b", deck.name], cwd=folder, stdout=log, stderr=subprocess.STDOUT,
                                    env=dict(os.environ, OMP_NUM_THREADS="1"), timeout=RUN_SECONDS).returncode
        except FileNotFoundError:
            fail("ngspice is not on PATH")
        except subprocess.TimeoutExpired:
            fail(f"ngspice timed out on {deck}")
    if status != 0 or re.search(r"\berror\b", log_path.read_text(), re.IGNORECASE):
        fail(f"ngspice failed on {deck}, see {log_path}")

    # every node must sit at a rail, or the cell's tie devices did not settle
    point = read_raw(folder / f"{run}_op.raw")[0]
    for name, value in point.items():
        if name.startswith("v(") and min(abs(value), abs(value - supply)) > RAIL_MARGIN * supply:
            fail(f"{run}: node {name} is at {value:.3f} V, between the rails")
    return point


def simulate(folder, cell, corner, netlist, model, start):
    supply = CORNERS[corner][0]
    run = f"{cell}_{corner}"

    point = run_deck(folder, f"{run}_leakage", cell, "leakage from VDD", model, leakage_netlist(netlist), corner,
                     start, f"op\nwrite {run}_leakage_op.raw\n")
    leakage = -point["i(vsupply)"] * supply
    if leakage <= 0:
        fail(f"{run}: no current from VDD at the operating point")

    run_deck(folder, f"{run}_ac", cell, "capacitance between VDD and VSS", model, netlist, corner, start,
             f"op\nwrite {run}_ac_op.raw\nac {AC_SWEEP}\nwrite {run}_ac_sweep.raw\n")
    capacitances = []
    for point in read_raw(folder / f"{run}_ac_sweep.raw"):
        frequency = point["frequency"].real
        capacitances.append(-point["i(vsupply)"].imag / (2 * math.pi * frequency))
    capacitance = sum(capacitances) / len(capacitances)
    if capacitance <= 0 or (max(capacitances) - min(capacitances)) > AC_SPREAD_MAX * capacitance:
        fail(f"{run}: capacitance is not flat over the sweep: "
             + " ".join(f"{value * 1e15:.4f}" for value in capacitances) + " fF")
    return capacitance, leakage


def read_lef_sites(lef_paths, cells):
    site_widths = {}
    macros = {}
    for path in lef_paths:
        kind = name = None
        for line in Path(path).read_text().splitlines():
            words = line.replace(";", " ").split()
            if len(words) >= 2 and words[0] in ("SITE", "MACRO") and kind is None:
                kind, name = words[0], words[1]
                if kind == "MACRO":
                    macros[name] = {}
            elif words[:2] == ["END", name]:
                kind = name = None
            elif kind == "SITE" and words[:1] == ["SIZE"]:
                site_widths[name] = float(words[1])
            elif kind == "MACRO" and words[:1] == ["SIZE"]:
                macros[name]["width"] = float(words[1])
            elif kind == "MACRO" and words[:1] == ["SITE"]:
                macros[name]["site"] = words[1]
    sites = {}
    for cell in cells:
        macro = macros.get(cell)
        if not macro or "width" not in macro or macro.get("site") not in site_widths:
            fail(f"{cell} or its site is not in the LEF files")
        count = macro["width"] / site_widths[macro["site"]]
        if abs(count - round(count)) > 1e-6:
            fail(f"{cell} is not a whole number of sites wide")
        sites[cell] = round(count)
    return sites


def count_def(path):
    text = path.read_text()
    match = re.search(r"^\s*COMPONENTS\s+(\d+)\s*;(.*?)^\s*END\s+COMPONENTS", text, re.MULTILINE | re.DOTALL)
    if not match:
        fail(f"{path} has no COMPONENTS section")
    counts = {}
    components = 0
    for statement in match.group(2).split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 3:
            fail(f"{path}: cannot read the component statement '{statement.strip()[:80]}'")
        components += 1
        counts[words[2]] = counts.get(words[2], 0) + 1
    if components != int(match.group(1)):
        fail(f"{path}: {components} components read, the section declares {match.group(1)}")
    return counts


def count_list(path):
    counts = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split()
        if not words:
            continue
        if len(words) != 2 or not words[1].isdigit():
            fail(f"{path}:{number}: expected a master and a count")
        counts[words[0]] = counts.get(words[0], 0) + int(words[1])
    return counts


def main():
    parser = argparse.ArgumentParser(description="decap capacitance and leakage from the kit's netlists")
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--lef", required=True, nargs="+")
    parser.add_argument("--cells", nargs="+", default=CELLS)
    parser.add_argument("--layout", type=Path, help="a DEF, or a list of masters with their instance counts")
    parser.add_argument("--jobs", type=int, default=1)
    arguments = parser.parse_args()

    cells = arguments.cells
    flavours = sorted({cell.rsplit("_", 1)[1] for cell in cells})
    paths = kit_paths(flavours)
    sites = read_lef_sites(arguments.lef, cells)
    arguments.out.mkdir(parents=True, exist_ok=True)
    for stale in ("decap_cells.tsv", "decap_totals.txt"):
        (arguments.out / stale).unlink(missing_ok=True)
    (arguments.out / ".spiceinit").write_text(f"osdi {paths['osdi']}\n")

    netlists = {}
    for flavour in flavours:
        subcircuits = read_subcircuits(paths["netlists"][flavour])
        for cell in cells:
            if cell.endswith(f"_{flavour}"):
                netlists[cell] = cell_netlist(subcircuits, cell)
    models = {corner: read_models(path) for corner, path in paths["models"].items()}

    runs = [(cell, corner) for cell in cells for corner in CORNERS]
    with ThreadPoolExecutor(max_workers=max(1, arguments.jobs)) as pool:
        futures = {}
        for cell, corner in runs:
            netlist, devices = netlists[cell]
            start = nodesets(devices, models[corner], CORNERS[corner][0])
            futures[(cell, corner)] = pool.submit(simulate, arguments.out, cell, corner, netlist,
                                                  paths["models"][corner], start)
        results = {run: future.result() for run, future in futures.items()}

    # per-cell table
    header = ["cell", "flavour", "sites", "c_tt_ff", "c_ss_ff", "leak_tt_nw", "leak_ss_nw", "gate_area_ff",
              "c_tt_over_gate_area"]
    rows = []
    for cell in cells:
        estimate = gate_area_estimate(netlists[cell][1], models["TT"])
        c_tt, leak_tt = results[(cell, "TT")]
        c_ss, leak_ss = results[(cell, "SS")]
        rows.append([cell, cell.rsplit("_", 1)[1], str(sites[cell]), f"{c_tt * 1e15:.4f}", f"{c_ss * 1e15:.4f}",
                     f"{leak_tt * 1e9:.5f}", f"{leak_ss * 1e9:.5f}", f"{estimate * 1e15:.4f}",
                     f"{c_tt / estimate:.2f}"])
    (arguments.out / "decap_cells.tsv").write_text("\n".join("\t".join(row) for row in [header] + rows) + "\n")
    widths = [max(len(row[index]) for row in [header] + rows) for index in range(len(header))]
    for row in [header] + rows:
        print("  ".join(value.ljust(width) for value, width in zip(row, widths)).rstrip())

    if arguments.layout is None:
        return
    if not arguments.layout.is_file():
        fail(f"{arguments.layout} is missing")
    counts = count_def(arguments.layout) if arguments.layout.suffix == ".def" else count_list(arguments.layout)
    if not counts:
        fail(f"{arguments.layout} holds no instances")
    counts = {master: count for master, count in counts.items() if master.startswith("DECAP")}
    unknown = sorted(master for master in counts if master not in cells)
    if unknown:
        fail(f"{arguments.layout} places decaps without figures: {' '.join(unknown)}")

    # totals of the placed block
    lines = [f"DECAP layout {arguments.layout}"]
    for cell in cells:
        if counts.get(cell):
            lines.append(f"DECAP count {cell} {counts[cell]}")
    instances = sum(counts.values())
    lines.append(f"DECAP instances {instances} sites {sum(count * sites[cell] for cell, count in counts.items())}")
    for corner in CORNERS:
        capacitance = sum(count * results[(cell, corner)][0] for cell, count in counts.items())
        leakage = sum(count * results[(cell, corner)][1] for cell, count in counts.items())
        supply, temperature = CORNERS[corner]
        lines.append(f"DECAP total {corner} {supply:.2f} V {temperature:.0f} C capacitance {capacitance * 1e12:.3f} pF "
                     f"leakage {leakage * 1e9:.3f} nW")
    (arguments.out / "decap_totals.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
