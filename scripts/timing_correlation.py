import argparse
import json
import os
import statistics
import sys

SIDE_PORTS = {"rst_n", "hresetn", "scan_en", "test_mode"}
RESETS = {"rst_n": "reset_rst_n", "hresetn": "reset_hresetn"}
CLASSES = ["register_clk", "register_hclk", "clock_gate_enables", "sram_inputs", "sram_outputs", "port_inputs",
           "port_outputs", "crossing_clk_hclk", "crossing_hclk_clk", "reset_rst_n", "reset_hresetn", "scan_chains",
           "other"]
CHECKS = [("setup", "max", "slow", "SS"), ("hold", "min", "fast", "FF")]


class ReportError(Exception):
    pass


def instance_of(pin):
    return pin.rsplit("/", 1)[0] if "/" in pin else None


def pin_name(pin):
    return pin.rsplit("/", 1)[1] if "/" in pin else None


def side_port(name):
    return name in SIDE_PORTS or name.startswith("scan_in[") or name.startswith("scan_out[")


class Block:
    def __init__(self):
        self.macros = set()
        self.gates = set()
        self.clock_of = {}
        self.ports = {}
        self.port_clocks = {}
        # clock -> period in ps
        self.periods = {}
        # endpoint -> (slack in ps, startpoint, launch clock, capture clock), worst per endpoint
        self.paths = {}

    def add_path(self, slack, endpoint, startpoint, launch="", capture=""):
        if endpoint not in self.paths or slack < self.paths[endpoint][0]:
            self.paths[endpoint] = (slack, startpoint, launch, capture)

    def clock(self, pin, given):
        if given:
            return given
        if pin in self.ports:
            return self.port_clocks.get(pin, "")
        return self.clock_of.get(instance_of(pin), "")

    # the classes of timing-classes, from each endpoint's worst path; enables of clock gates are a class of their own
    def classes(self, endpoint, startpoint, launch, capture):
        start_instance = instance_of(startpoint)
        end_instance = instance_of(endpoint)
        launch = self.clock(startpoint, launch)
        capture = self.clock(endpoint, capture)
        found = []
        if startpoint in RESETS:
            found.append(RESETS[startpoint])
        if pin_name(endpoint) == "SI" or endpoint.startswith("scan_out["):
            found.append("scan_chains")
        elif end_instance in self.macros:
            found.append("sram_inputs")
        elif end_instance in self.gates:
            found.append("clock_gate_enables")
        if start_instance in self.macros:
            found.append("sram_outputs")
        start_register = start_instance in self.clock_of and start_instance not in self.macros
        end_register = end_instance in self.clock_of and end_instance not in self.macros
        if startpoint in self.ports and not side_port(startpoint) and end_register and pin_name(endpoint) != "SI":
            found.append("port_inputs")
        if endpoint in self.ports and not side_port(endpoint) and start_register:
            found.append("port_outputs")
        if launch and capture and launch != capture:
            found.append(f"crossing_{launch}_{capture}")
        elif start_register and end_register and pin_name(endpoint) != "SI" and launch == capture:
            found.append(f"register_{launch}")
        return [name for name in found if name in CLASSES] or ["other"]


def read_flow(path):
    if not os.path.isfile(path):
        raise ReportError(f"{path} is missing")
    block = Block()
    ended = False
    with open(path) as text:
        for number, line in enumerate(text, 1):
            fields = line.rstrip("\n").split("\t")
            kind = fields[0]
            try:
                if kind == "macro":
                    block.macros.add(fields[1])
                elif kind == "gate":
                    block.gates.add(fields[1])
                elif kind == "sink":
                    block.clock_of[instance_of(fields[2])] = fields[1]
                elif kind == "port":
                    block.ports[fields[1]] = fields[2]
                elif kind == "clock":
                    block.periods[fields[1]] = float(fields[2])
                elif kind == "path":
                    block.add_path(float(fields[2]), fields[3], fields[4], fields[5], fields[6])
                elif kind == "end":
                    ended = True
                else:
                    raise ValueError(kind)
            except (IndexError, ValueError):
                raise ReportError(f"{path}:{number}: unparsed line")
    if not ended or not block.paths:
        raise ReportError(f"{path} is cut short or holds no path")
    return block


# the sign-off command's facts of one mode and corner: its endpoint slacks in ns, its clock sinks, macro pins,
# cells, ports and the port delays of the SDC as read
def read_signoff(path, side):
    if not os.path.isfile(path):
        raise ReportError(f"{path} is missing")
    block = Block()
    worst = None
    ended = False
    with open(path) as text:
        for number, line in enumerate(text, 1):
            fields = line.rstrip("\n").split("\t")
            kind = fields[0]
            try:
                if kind == "slack" and fields[1] == side:
                    block.add_path(float(fields[4]) * 1000, fields[5], fields[6])
                elif kind == "worst" and fields[1] == side:
                    worst = float(fields[2]) * 1000
                elif kind == "sink":
                    block.clock_of[instance_of(fields[2])] = fields[1]
                elif kind == "macro_pin":
                    block.macros.add(instance_of(fields[1]))
                elif kind == "cell" and fields[1].startswith("ICG"):
                    block.gates.update(fields[3:])
                elif kind == "port":
                    block.ports[fields[1]] = fields[2]
                elif kind == "clock":
                    block.periods[fields[1]] = float(fields[2]) * 1000
                elif kind == "sdc" and fields[1] in ("set_input_delay", "set_output_delay"):
                    clock = fields[fields.index("-clock") + 1].split(":", 1)[1]
                    block.port_clocks[fields[-1].split(":", 1)[1]] = clock
                elif kind == "end":
                    ended = True
            except (IndexError, ValueError):
                raise ReportError(f"{path}:{number}: unparsed line")
    if not ended or not block.paths or worst is None:
        raise ReportError(f"{path} is cut short or holds no {side} slack")
    if abs(min(entry[0] for entry in block.paths.values()) - worst) > 0.05:
        raise ReportError(f"{path}: the endpoint slacks do not reach its own worst {side} slack")
    return block, worst


def class_table(block):
    table = {}
    for endpoint, (slack, startpoint, launch, capture) in block.paths.items():
        for name in block.classes(endpoint, startpoint, launch, capture):
            table.setdefault(name, {})[endpoint] = slack
    return table


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--flow", required=True, help="folder of the flow's endpoint tables")
    parser.add_argument("--signoff", required=True, help="the sign-off command's out folder of this design")
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--flow-source", default="")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    report = os.path.join(arguments.signoff, "report.json")
    if not os.path.isfile(report):
        raise ReportError(f"{report} is missing")
    try:
        with open(report) as text:
            summary = json.load(text)
        figures = summary["figures"]
    except (json.JSONDecodeError, KeyError):
        raise ReportError(f"{report} is unparsed")

    layout = "%-19s %-5s %-5s %10s %10s %10s %10s %8s %8s  %s"
    rows = [layout % ("class", "mode", "check", "flow_ps", "signoff_ps", "diff_ps", "median_ps", "flow_n",
                      "signoff_n", "flow endpoint (signoff endpoint if another)")]
    for mode in arguments.modes:
        for check, side, flow_corner, signoff_corner in CHECKS:
            flow = read_flow(os.path.join(arguments.flow, f"correlation_{mode}_{flow_corner}.tsv"))
            signoff, worst = read_signoff(
                os.path.join(arguments.signoff, "timing", mode, signoff_corner, "sta.tsv"), side)
            key = f"{check}_slack_{mode}_{signoff_corner}_ns"
            if key not in figures:
                raise ReportError(f"{report} has no figure {key}")
            if abs(figures[key] * 1000 - worst) > 0.05:
                raise ReportError(f"{report}: {key} is not the worst slack of its timing report")
            if flow.periods.keys() != signoff.periods.keys() or any(
                    abs(period - signoff.periods[clock]) > 0.5 for clock, period in flow.periods.items()):
                raise ReportError(f"the flow times {mode} with the periods {flow.periods} ps, the sign-off run with "
                                  f"{signoff.periods} ps")
            flow_table = class_table(flow)
            signoff_table = class_table(signoff)
            for name in CLASSES:
                ours = flow_table.get(name, {})
                theirs = signoff_table.get(name, {})
                if not ours and not theirs:
                    continue
                if not ours or not theirs:
                    rows.append(layout % (name, mode, check, *(f"{min(side.values()):.1f}" if side else "-"
                                                             for side in (ours, theirs)), "-", "-", len(ours),
                                          len(theirs), "no endpoint of this class on one side"))
                    continue
                flow_end = min(ours, key=ours.get)
                signoff_end = min(theirs, key=theirs.get)
                paired = [theirs[end] - ours[end] for end in ours.keys() & theirs.keys()]
                rows.append(layout % (name, mode, check, f"{ours[flow_end]:.1f}", f"{theirs[signoff_end]:.1f}",
                                      f"{theirs[signoff_end] - ours[flow_end]:+.1f}",
                                      f"{statistics.median(paired):+.1f}" if paired else "-", len(ours),
                                      len(theirs), flow_end + ("" if flow_end == signoff_end else
                                                               f" ({signoff_end})")))

    rows.append("diff_ps is sign-off less flow at the worst endpoint of each class, median_ps the median of that "
                "difference over the endpoints both list in the class")
    rows.append("each endpoint counts in the classes of its worst path, since the sign-off reports give one path an "
                "endpoint, so a class whose endpoints end tighter paths of another class reads looser than in "
                "timing-classes")
    rows.append(f"flow: {arguments.flow_source}")
    rows.append(f"sign-off: {arguments.signoff}/timing/MODE/SS and FF/sta.tsv, the endpoint slacks of its own "
                f"extraction ({arguments.signoff}/parasitics), checked against report.json (verdict "
                f"{summary.get('verdict', '?')})")
    os.makedirs(os.path.dirname(os.path.abspath(arguments.out)), exist_ok=True)
    with open(arguments.out + ".tmp", "w") as text:
        text.write("\n".join(rows) + "\n")
    os.replace(arguments.out + ".tmp", arguments.out)
    print("\n".join(rows))


if __name__ == "__main__":
    try:
        main()
    except ReportError as error:
        print(f"FAIL timing_correlation {error}")
        sys.exit(1)
