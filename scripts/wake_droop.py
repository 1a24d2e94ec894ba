import argparse
import json
import os
import re
import sys

EPSILON_0 = 8.8541878e-12

# The kit gives no metal thickness or dielectric. A thickness and a dielectric under each layer of twice its minimum
# width, and a low-k relative permittivity of 3.0, are assumed, and fringe fields are left out, so the grid's figure
# is a low estimate.
THICKNESS_PER_WIDTH = 2.0
PERMITTIVITY = 3.0

# Every signal net that stands high holds its capacitance to ground across the rails through its driver's pull-up,
# and every one that stands low only its coupling to high neighbours. About half stand high, so half the extracted
# wire capacitance is taken as the cells' own rail capacitance. Pin and diffusion capacitance are left out.
HIGH_SHARE = 0.5
CLOCK_NET = re.compile(r"^(clk|hclk|clknet_.*)$")

DROOP_LIMIT = 0.10


class InputError(Exception):
    pass


def need(path):
    if not os.path.isfile(path):
        raise InputError(f"{path} is missing")
    return path


def minimum_widths(path):
    widths = {}
    layer = None
    with open(need(path)) as text:
        for line in text:
            words = line.replace(";", " ").split()
            if words[:1] == ["LAYER"] and len(words) == 2:
                layer = words[1]
            elif words[:1] == ["END"]:
                layer = None
            elif layer and words[:1] == ["WIDTH"] and layer not in widths:
                widths[layer] = float(words[1])
    if not all(f"M{index}" in widths for index in range(1, 10)):
        raise InputError(f"{path} gives no minimum width of every layer M1 to M9")
    return widths


# supply shapes of the grid as rectangles: net, layer, x0, y0, x1, y1 in um
def supply_shapes(path):
    shapes = []
    unit = None
    net = None
    inside = False
    segment = re.compile(r"(?:ROUTED|NEW)\s+(M\d)\s+(\d+)\s+\+\s+SHAPE\s+(\w+)\s+\(\s*(\S+)\s+(\S+)\s*\)\s+\(\s*(\S+)\s+(\S+)\s*\)")
    with open(need(path)) as text:
        for line in text:
            if line.startswith("UNITS DISTANCE MICRONS"):
                unit = float(line.split()[3])
            elif line.startswith("SPECIALNETS"):
                inside = True
            elif line.startswith("END SPECIALNETS"):
                break
            elif inside:
                start = re.match(r"\s*-\s+(\S+)", line)
                if start:
                    net = start.group(1)
                match = segment.search(line)
                if not match or net not in ("VDD", "VSS") or match.group(3) not in ("STRIPE", "FOLLOWPIN", "RING"):
                    continue
                width = int(match.group(2))
                if width == 0:
                    continue
                x0, y0 = int(match.group(4)), int(match.group(5))
                x1 = x0 if match.group(6) == "*" else int(match.group(6))
                y1 = y0 if match.group(7) == "*" else int(match.group(7))
                half = width / 2
                if y0 == y1:
                    box = (min(x0, x1), y0 - half, max(x0, x1), y0 + half)
                else:
                    box = (x0 - half, min(y0, y1), x0 + half, max(y0, y1))
                shapes.append((net, match.group(1), *(value / unit for value in box)))
    if unit is None or not shapes:
        raise InputError(f"{path} has no supply shapes of VDD and VSS")
    return shapes


def grid_capacitance(shapes, widths):
    thickness = {layer: THICKNESS_PER_WIDTH * width for layer, width in widths.items()}
    by_layer = {}
    for shape in shapes:
        by_layer.setdefault(shape[1], []).append(shape)
    total = 0.0

    # side by side on one layer, each shape against its nearest neighbour above or to the right
    for layer, group in by_layer.items():
        for vertical in (False, True):
            across = 0 if vertical else 1
            along = 1 - across
            strips = sorted((shape for shape in group if ((shape[4] - shape[2]) < (shape[5] - shape[3])) == vertical),
                            key=lambda shape: shape[2 + across])
            for index, shape in enumerate(strips):
                for other in strips[index + 1:]:
                    gap = other[2 + across] - shape[4 + across]
                    if gap > 10.0:
                        break
                    length = min(shape[4 + along], other[4 + along]) - max(shape[2 + along], other[2 + along])
                    if length <= 0 or gap <= 0:
                        continue
                    if other[0] != shape[0]:
                        total += PERMITTIVITY * EPSILON_0 * thickness[layer] * length / gap * 1e-6
                    break

    # crossings of VDD and VSS on neighbouring layers
    for index in range(1, 9):
        lower = by_layer.get(f"M{index}", [])
        upper = by_layer.get(f"M{index + 1}", [])
        height = thickness[f"M{index}"]
        for low in lower:
            for high in upper:
                if low[0] == high[0]:
                    continue
                width = min(low[4], high[4]) - max(low[2], high[2])
                length = min(low[5], high[5]) - max(low[3], high[3])
                if width > 0 and length > 0:
                    total += PERMITTIVITY * EPSILON_0 * width * length / height * 1e-6
    return total


def signal_capacitance(path):
    total = 0.0
    nets = 0
    names = {}
    farads = {"PF": 1e-12, "FF": 1e-15, "NF": 1e-9}
    unit = None
    with open(need(path)) as text:
        for line in text:
            if line.startswith("*C_UNIT"):
                words = line.split()
                unit = float(words[1]) * farads[words[2].upper()]
            elif line.startswith("*") and line[1:2].isdigit() and not nets:
                key, _, name = line.partition(" ")
                names[key] = name.strip()
            elif line.startswith("*D_NET"):
                words = line.split()
                name = names.get(words[1], words[1])
                nets += 1
                if not CLOCK_NET.match(name):
                    total += float(words[2])
    if unit is None or nets == 0:
        raise InputError(f"{path} has no nets or no capacitance unit")
    return total * unit, nets


def power_report(path):
    found = {}
    period = None
    with open(need(path)) as text:
        for line in text:
            match = re.match(r"POWER (workload|idle)\s+standard cells ([\d.]+) mW \(sequential ([\d.]+), "
                             r"combinational ([\d.]+), clock ([\d.]+)\)", line)
            if match:
                found[match.group(1)] = [float(value) for value in match.groups()[1:]]
            match = re.match(r"METHOD .* at a core period of ([\d.]+) ps", line)
            if match:
                period = float(match.group(1)) * 1e-12
    if set(found) != {"workload", "idle"} or period is None:
        raise InputError(f"{path} gives no standard-cell power of both the workload and idle windows, or no period")
    return found, period


def decap_capacitance(path):
    with open(need(path)) as text:
        for line in text:
            match = re.match(r"DECAP total TT ([\d.]+) V .* capacitance ([\d.]+) pF", line)
            if match:
                return float(match.group(1)), float(match.group(2)) * 1e-12, path
    raise InputError(f"{path} gives no decap capacitance at TT")


def signoff_figures(path):
    try:
        with open(need(path)) as text:
            report = json.load(text)
        figures = report["figures"]
        drops = {item["name"]: item["text"] for item in report["checks"]["ir"]["items"]}
        cells = sum(figures[key] for key in ("clock_power_mw", "sequential_power_mw", "combinational_power_mw"))
        rails = {}
        for rail in ("VDD", "VSS"):
            match = re.match(r"([\d.]+) % .*?([\d.]+) mV", drops[f"drop/{rail}"])
            rails[rail] = (float(match.group(1)), float(match.group(2)) * 1e-3)
        return {"period": figures["period_ns"] * 1e-9, "total_mw": figures["power_mw"],
                "macro_mw": figures["macro_power_mw"], "cells_mw": cells, "rails": rails}
    except (json.JSONDecodeError, KeyError, TypeError, AttributeError):
        raise InputError(f"{path} has no power, period or static drop figures")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--decap", required=True, help="totals of decap-figures")
    parser.add_argument("--idle-power", required=True, help="the idle-power report")
    parser.add_argument("--signoff", required=True, help="the sign-off command's report.json")
    arguments = parser.parse_args()

    signoff = signoff_figures(arguments.signoff)
    supply = signoff["rails"]["VDD"][1] / signoff["rails"]["VDD"][0] * 100
    decap_supply, decap, _ = decap_capacitance(arguments.decap)
    if abs(decap_supply - supply) > 0.01:
        raise InputError(f"the decap figure is at {decap_supply} V, the power and drop at {supply:.3f} V")
    power, power_period = power_report(arguments.idle_power)
    if abs(power_period - signoff["period"]) > 0.5e-12:
        raise InputError(f"the idle power is at a period of {power_period * 1e12:g} ps, the sign-off run at "
                         f"{signoff['period'] * 1e12:g} ps")
    cells, nets = signal_capacitance(arguments.spef)
    cells *= HIGH_SHARE
    grid = grid_capacitance(supply_shapes(arguments.layout), minimum_widths(arguments.tech_lef))
    period = signoff["period"]

    # steps from idle: the whole standard-cell load, and the clock tree and registers alone, as the pipeline is still
    # empty in the first cycles after the gate opens
    workload, sequential, _, clock = power["workload"]
    idle = power["idle"][0]
    full = max(workload, signoff["cells_mw"])
    steps = [("full load", (full - idle) * 1e-3 / supply),
             ("clock and registers", (sequential + clock - idle) * 1e-3 / supply)]
    resistance = sum(drop for _, drop in signoff["rails"].values()) / (signoff["total_mw"] * 1e-3 / supply)

    print(f"WAKE input supply {supply:.3f} V, period {period * 1e9:.2f} ns (sign-off power and drop at TT)")
    print(f"WAKE input standard cells {workload:.3f} mW in the workload (sequential {sequential:.3f}, clock "
          f"{clock:.3f}), {idle:.3f} mW idle ({arguments.idle_power}); sign-off {signoff['cells_mw']:.3f} mW "
          f"({arguments.signoff})")
    print(f"WAKE input macros {signoff['macro_mw']:.1f} mW at full rate, not in the step: they start with the "
          f"first accesses after wake")
    print(f"WAKE input decaps {decap * 1e12:.2f} pF at TT ({arguments.decap})")
    print(f"WAKE input cells {cells * 1e12:.2f} pF, {HIGH_SHARE:.1f} of the wire capacitance of {nets} extracted "
          f"nets without the clock nets ({arguments.spef}; pins and diffusion left out)")
    print(f"WAKE input grid {grid * 1e12:.2f} pF between the VDD and VSS shapes of {arguments.layout}, side by side "
          f"and crossing, relative permittivity {PERMITTIVITY}, thickness {THICKNESS_PER_WIDTH:.0f} x minimum width, "
          f"no fringe")
    print(f"WAKE input grid resistance {resistance * 1e3:.1f} mOhm, VDD and VSS together, from the static drop of "
          f"{signoff['total_mw']:.1f} mW")

    layout = "WAKE estimate %-19s %6.1f mA  %-14s %7.1f pF  droop %5.0f mV (%4.1f%%) after one cycle, %4.0f ps to %d%%, IR %4.1f mV"
    for name, current in steps:
        for label, capacitance in (("with decaps", decap + cells + grid), ("without decaps", cells + grid)):
            droop = current * period / capacitance
            reach = DROOP_LIMIT * supply * capacitance / current
            print(layout % (name, current * 1e3, label, capacitance * 1e12, droop * 1e3, droop / supply * 100,
                            reach * 1e12, DROOP_LIMIT * 100, current * resistance * 1e3))
    print(f"WAKE the grid's resistance and the rail capacitance with decaps give {resistance * (decap + cells + grid) * 1e12:.0f} "
          f"ps, so the block's own grid reaches the decaps well within a cycle")
    print("WAKE an estimate: charge taken from the rail capacitance alone until the supply network responds; a droop "
          "near the supply means the network must respond within the time given")


if __name__ == "__main__":
    try:
        main()
    except InputError as error:
        print(f"FAIL wake_droop {error}")
        sys.exit(1)
