#!/usr/bin/env python3
"""Find nets of a flat netlist by function and prove their cones against RTL expressions.

eco_cones.py find NETLIST WORK TARGET...
eco_cones.py prove NETLIST WORK TARGET NET [--invert]
eco_cones.py list

Cone inputs are register outputs, ports and macro outputs. A register's value is the complement of its QN net,
since every flop of the kit has an inverted output only. NETLIST_LIBS names the Liberty files.
"""

import gzip
import os
import random
import re
import subprocess
import sys

# register words of the RTL and the netlist base names that hold them
WORDS = {
    "use_live": ("u_reducer.u_carry.use_live", None),
    "live": ("u_reducer.u_carry.live", range(28)),
    "prefetch": ("u_reducer.u_carry.prefetch", range(28)),
    "beat_valid": ("u_reducer.u_local.beat_valid", None),
    "summary_info": ("u_reducer.u_local.summary_info", range(1, 14)),
    "closes": ("u_reducer.u_local.closes", range(1, 5)),
    "partial": ("u_reducer.u_local.partial", range(1, 5)),
    "partial_count": ("u_reducer.u_local.partial_count", range(4)),
    "state": ("u_control.u_config_regs.state", range(3)),
    "access_write": ("u_control.u_config_regs.access_write", None),
    "access_addr": ("u_control.u_config_regs.access_addr", range(14)),
    "access_wdata": ("u_control.u_config_regs.access_wdata", range(32)),
    "errors": ("u_control.u_config_regs.errors", range(5)),
    "response_rdata": ("u_control.u_config_regs.response_rdata", range(32)),
    "released": ("u_control.u_clock_reset.u_core_stretch.released", None),
    "count_limit": ("spare_06_flop_1", None),
    "row_was_open": ("spare_14_flop_1", None),
    "count_limit_error": ("spare_05_flop_1", None),
}

# the context word of the carry: list_count [15:0], list_value [19:16], list_frozen [23:20], list_null [27:24]
CARRY = """
  wire [27:0] current = use_live ? live : prefetch;
  wire [16:0] count_plain = {1'b0, current[15:0]} + {13'd0, partial_count};
  wire [16:0] count_more = count_plain + 17'd1;
  wire sat_plain = count_plain >= 17'h0FFFE;
  wire sat_more = count_more >= 17'h0FFFE;
  wire [2:0] depth = summary_info[8:6];
  wire op_count = summary_info[5];
  wire [4:1] op_all = summary_info[4:1];
  wire [4:1] list_value = current[19:16];
  wire [4:1] list_frozen = current[23:20];
  wire [4:1] list_null = current[27:24];
  wire [5:2] child_closes = {1'b0, closes[4:2]};
  wire [5:1] closed_value;
  wire [4:1] sum_value;
  assign closed_value[5] = 1'b0;
  genvar d;
  generate
    for (d = 4; d >= 1; d = d - 1) begin : cascade
      wire has_child = d < depth && child_closes[d + 1];
      assign sum_value[d] = list_frozen[d] ? list_value[d]
        : op_all[d] ? list_value[d] & partial[d] & (!has_child | closed_value[d + 1])
        : list_value[d] | partial[d] | (has_child & closed_value[d + 1]);
      assign closed_value[d] = !list_null[d] && sum_value[d];
    end
  endgenerate
  wire count_step = depth > 3'd1 && closes[2] && closed_value[2];
  wire sat_select = count_step ? sat_more : sat_plain;
"""


def carry_context(v):
    current = v["live"] if v["use_live"] else v["prefetch"]
    plain = (current & 0xFFFF) + v["partial_count"]
    return current, plain >= 0xFFFE, plain + 1 >= 0xFFFE


def bit(word, index):
    return (word >> index) & 1


def count_step(v):
    current = carry_context(v)[0]
    depth = (v["summary_info"] >> 6) & 7
    child_closes = 0
    child_value = 0
    closed = {}
    for d in range(4, 0, -1):
        has_child = d < depth and child_closes
        value = bit(current, 15 + d)
        if bit(current, 19 + d):
            total = value
        elif bit(v["summary_info"], d):
            total = value & bit(v["partial"], d) & ((not has_child) | child_value)
        else:
            total = value | bit(v["partial"], d) | (has_child & child_value)
        closed[d] = int((not bit(current, 23 + d)) and total)
        child_closes = bit(v["closes"], d)
        child_value = closed[d]
    return int(depth > 1 and bit(v["closes"], 2) and closed[2])


def sat_select(v):
    _, plain, more = carry_context(v)
    return more if count_step(v) else plain


# targets: name, words used, Verilog expression over the words (with CARRY), and a model for the search
TARGETS = {}


def target(name, words, verilog, model):
    TARGETS[name] = (words, verilog, model)


CARRY_WORDS = ["use_live", "live", "prefetch", "partial_count", "summary_info", "closes", "partial"]
target("count_step", CARRY_WORDS, "count_step", count_step)
target("sat_select", CARRY_WORDS, "sat_select", sat_select)
target("step_plain_frozen", CARRY_WORDS, "count_step | sat_plain | current[20]",
       lambda v: count_step(v) | carry_context(v)[1] | bit(carry_context(v)[0], 20))
target("more_frozen_plain", CARRY_WORDS, "sat_more | current[20] | !count_step",
       lambda v: carry_context(v)[2] | bit(carry_context(v)[0], 20) | (1 - count_step(v)))
target("step_open", CARRY_WORDS, "count_step & !current[20]",
       lambda v: count_step(v) & (1 - bit(carry_context(v)[0], 20)))
target("plain_open", CARRY_WORDS, "!count_step & !current[20]",
       lambda v: (1 - count_step(v)) & (1 - bit(carry_context(v)[0], 20)))
target("unfrozen", CARRY_WORDS, "!current[20]", lambda v: 1 - bit(carry_context(v)[0], 20))
target("sat_open", CARRY_WORDS, "sat_select & !current[20]",
       lambda v: sat_select(v) & (1 - bit(carry_context(v)[0], 20)))
target("set", CARRY_WORDS + ["beat_valid", "row_was_open"],
       "beat_valid & row_was_open & op_count & !current[24] & !current[20] & sat_select",
       lambda v: v["beat_valid"] & v["row_was_open"] & bit(v["summary_info"], 5) & (1 - bit(carry_context(v)[0], 24))
       & (1 - bit(carry_context(v)[0], 20)) & sat_select(v))
target("open_carried", CARRY_WORDS + ["row_was_open"], "row_was_open & !current[24] & !current[20]",
       lambda v: v["row_was_open"] & (1 - bit(carry_context(v)[0], 24)) & (1 - bit(carry_context(v)[0], 20)))
target("sat_plain", CARRY_WORDS, "sat_plain", lambda v: carry_context(v)[1])
target("sat_more", CARRY_WORDS, "sat_more", lambda v: carry_context(v)[2])
target("null1", CARRY_WORDS, "current[24]", lambda v: bit(carry_context(v)[0], 24))
target("frozen1", CARRY_WORDS, "current[20]", lambda v: bit(carry_context(v)[0], 20))
target("null1_or_frozen1", CARRY_WORDS, "current[24] | current[20]",
       lambda v: bit(carry_context(v)[0], 24) | bit(carry_context(v)[0], 20))
target("open1", CARRY_WORDS + ["beat_valid"], "beat_valid & op_count & !current[24] & !current[20]",
       lambda v: v["beat_valid"] & bit(v["summary_info"], 5) & (1 - bit(carry_context(v)[0], 24))
       & (1 - bit(carry_context(v)[0], 20)))
target("count_ok", ["beat_valid", "summary_info"], "beat_valid & op_count",
       lambda v: v["beat_valid"] & bit(v["summary_info"], 5))

STATE = """
  wire execute = state == 3'd1;
  wire global_hit = access_addr[13:4] == 10'd0;
  wire column_hit = access_addr[13:5] == 9'd2;
  wire [3:0] global_index = access_addr[3:0];
  wire load = execute && !access_write;
  wire write_cycle = execute && access_write;
  wire id_select = !column_hit && global_hit && global_index == 4'd0;
  wire errors_select = !column_hit && global_hit && global_index == 4'd3;
"""


def config(v):
    execute = v["state"] == 1
    addr = v["access_addr"]
    global_hit = (addr >> 4) == 0
    column_hit = (addr >> 5) == 2
    index = addr & 15
    return {
        "execute": execute,
        "global_hit": global_hit,
        "load": execute and not v["access_write"],
        "write_cycle": execute and v["access_write"],
        "id_select": (not column_hit) and global_hit and index == 0,
        "errors_select": (not column_hit) and global_hit and index == 3,
        "index": index,
    }


CONFIG_WORDS = ["state", "access_write", "access_addr"]


def config_target(name, verilog, *keys):
    target(name, CONFIG_WORDS, verilog, lambda v: int(all(config(v)[key] for key in keys)))


config_target("execute", "execute", "execute")
config_target("load", "load", "load")
config_target("write_cycle", "write_cycle", "write_cycle")
config_target("global_hit", "global_hit", "global_hit")
config_target("id_select", "id_select", "id_select")
config_target("errors_select", "errors_select", "errors_select")
config_target("load_id", "load && id_select", "load", "id_select")
config_target("load_errors", "load && errors_select", "load", "errors_select")
config_target("clear_decode", "write_cycle && errors_select", "write_cycle", "errors_select")
target("index_0_raw", CONFIG_WORDS, "global_index == 4'd0", lambda v: int(config(v)["index"] == 0))
target("index_3_raw", CONFIG_WORDS, "global_index == 4'd3", lambda v: int(config(v)["index"] == 3))
target("write_global", CONFIG_WORDS, "write_cycle && global_hit",
       lambda v: int(config(v)["write_cycle"] and config(v)["global_hit"]))
target("load_global", CONFIG_WORDS, "load && global_hit", lambda v: int(config(v)["load"] and config(v)["global_hit"]))
target("core_reset", ["released"], "!released", lambda v: 1 - v["released"])
target("wdata5", ["access_wdata"], "access_wdata[5]", lambda v: bit(v["access_wdata"], 5))
target("clear5", CONFIG_WORDS + ["access_wdata"], "write_cycle && errors_select && access_wdata[5]",
       lambda v: int(config(v)["write_cycle"] and config(v)["errors_select"] and bit(v["access_wdata"], 5)))
target("limit_next", CONFIG_WORDS + ["access_wdata", "released", "count_limit", "count_limit_error"],
       "released && (count_limit || (count_limit_error && !(write_cycle && errors_select && access_wdata[5])))",
       lambda v: int(v["released"] and (v["count_limit"] or (v["count_limit_error"] and not (
           config(v)["write_cycle"] and config(v)["errors_select"] and bit(v["access_wdata"], 5))))))
target("clear4", CONFIG_WORDS + ["access_wdata"], "write_cycle && errors_select && access_wdata[4]",
       lambda v: int(config(v)["write_cycle"] and config(v)["errors_select"] and bit(v["access_wdata"], 4)))


def register_key(word, index):
    base, indices = WORDS[word]
    return base if indices is None else f"{base}[{index}]"


# library

def read_library(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            end = text.find("\n  cell (", match.end())
            end = len(text) if end < 0 else end
            body = text[match.end():end]
            cell = {"inputs": [], "outputs": {}, "sequential": bool(re.search(r"\b(ff|latch|clock_gating_integrated_cell)\b", body))}
            for pin in re.finditer(r"\n\s*pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
                pin_end = body.find("\n    pin", pin.end())
                pin_body = body[pin.end():pin_end if pin_end > 0 else len(body)]
                direction = re.search(r"direction\s*:\s*(\w+)", pin_body)
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin_body)
                if direction and direction.group(1) == "input":
                    cell["inputs"].append(pin.group(1))
                elif direction and direction.group(1) == "output":
                    cell["outputs"][pin.group(1)] = function.group(1) if function else None
            cells[name] = cell
    return cells


def python_function(expression):
    text = expression.replace("!", "~").replace("*", "&").replace("+", "|")
    return re.sub(r"\b([A-Za-z_]\w*)\b", r"p['\1']", text)


# netlist

def read_netlist(path):
    text = open(path).read()
    body = text[text.index(";") + 1:]
    ports = {}
    for direction, bus, names in re.findall(r"\n\s*(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);", body):
        for name in names.split(","):
            name = name.strip()
            if bus:
                high, low = map(int, bus[1:-1].split(":"))
                for index in range(low, high + 1):
                    ports[f"{name}[{index}]"] = direction
            else:
                ports[name] = direction
    instances = []
    pattern = re.compile(r"\n\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S)
    for cell, name, pins in pattern.findall(body):
        if cell in ("input", "output", "wire", "module"):
            continue
        connections = {}
        for pin, net in re.findall(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]*)\s*\)", pins):
            net = net.strip()
            if net:
                connections[pin] = net.lstrip("\\")
        instances.append((name.lstrip("\\"), cell, connections))
    return ports, instances


class Design:
    def __init__(self, netlist, library):
        self.ports, self.instances = read_netlist(netlist)
        self.cells = library
        self.driver = {}
        self.loads = {}
        self.registers = {}
        for name, cell, connections in self.instances:
            info = library.get(cell)
            for pin, net in connections.items():
                if info and pin in info["outputs"]:
                    self.driver[net] = (name, cell, pin)
                else:
                    self.loads.setdefault(net, []).append((name, cell, pin))
            if info and info["sequential"] and "QN" in connections:
                base = re.sub(r"\$.*$", "", name)
                self.registers.setdefault(base, []).append((name, connections))
        self.by_name = {name: (cell, connections) for name, cell, connections in self.instances}

    def combinational(self, name):
        cell, _ = self.by_name[name]
        info = self.cells.get(cell)
        return bool(info) and not info["sequential"] and all(f for f in info["outputs"].values())

    def register(self, word, index):
        key = register_key(word, index)
        copies = self.registers.get(key)
        if not copies:
            sys.exit(f"no register {key}")
        return copies[0]

    def order(self):
        # combinational instances in topological order
        state = {}
        order = []
        comb = [name for name, _, _ in self.instances if self.combinational(name)]
        for root in comb:
            if root in state:
                continue
            stack = [(root, False)]
            while stack:
                name, done = stack.pop()
                if done:
                    state[name] = 2
                    order.append(name)
                    continue
                if state.get(name):
                    continue
                state[name] = 1
                stack.append((name, True))
                cell, connections = self.by_name[name]
                for pin in self.cells[cell]["inputs"]:
                    net = connections.get(pin)
                    source = self.driver.get(net)
                    if source and self.combinational(source[0]) and not state.get(source[0]):
                        stack.append((source[0], False))
        return order

    def simulate(self, values, width):
        mask = (1 << width) - 1
        functions = {}
        for name in self.order():
            cell, connections = self.by_name[name]
            info = self.cells[cell]
            p = {pin: values.get(connections.get(pin), 0) for pin in info["inputs"]}
            for pin, function in info["outputs"].items():
                net = connections.get(pin)
                if net is None:
                    continue
                code = functions.setdefault((cell, pin), compile(python_function(function), cell, "eval"))
                values[net] = eval(code, {}, {"p": p}) & mask
        return values

    def cone(self, net):
        instances = []
        inputs = set()
        seen = set()
        stack = [net]
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            source = self.driver.get(current)
            if source and self.combinational(source[0]):
                if source[0] not in instances:
                    instances.append(source[0])
                cell, connections = self.by_name[source[0]]
                stack.extend(connections[pin] for pin in self.cells[cell]["inputs"] if pin in connections)
            else:
                inputs.add(current)
        return instances, inputs


def library_paths():
    paths = os.environ.get("NETLIST_LIBS", "").split()
    if not paths:
        sys.exit("NETLIST_LIBS is empty")
    return paths


def sources(design):
    # every cone input: register outputs, input ports, macro and tie outputs
    nets = set()
    for net, (name, cell, pin) in design.driver.items():
        if not design.combinational(name):
            nets.add(net)
    nets.update(port for port, direction in design.ports.items() if direction == "input")
    return nets


def find(design, names, forced=(), width=4096, seed=7):
    generator = random.Random(seed)
    mask = (1 << width) - 1
    # biased batches, so that compares near the top of a count and wide decodes see both values
    biases = [0.5, 0.9, 0.97, 0.995, 0.1, 0.03]
    chunk = width // len(biases)
    values = {}
    for net in sources(design):
        word = 0
        for batch, bias in enumerate(biases):
            bits = 0
            for position in range(chunk):
                if generator.random() < bias:
                    bits |= 1 << position
            word |= bits << (batch * chunk)
        values[net] = word
    # forced registers hold one value in every vector
    for word, index, value in forced:
        for _, connections in design.registers[register_key(word, index)]:
            values[connections["QN"]] = 0 if value else mask
    design.simulate(values, width)

    # the same vectors for the model, read back from the register QN nets
    words_used = set()
    for spec in names:
        for name in spec.split("@"):
            words_used.update(TARGETS[name][0])
    read = {}
    for word in words_used:
        base, indices = WORDS[word]
        read[word] = [(0 if indices is None else index,
                       design.register(word, index)[1]["QN"]) for index in (indices or [None])]
    def signature_of(name):
        words, _, model = TARGETS[name]
        signature = 0
        for vector in range(width):
            v = {}
            for word in words:
                value = 0
                for offset, net in read[word]:
                    value |= (1 - ((values[net] >> vector) & 1)) << offset
                v[word] = value
            if model(v):
                signature |= 1 << vector
        return signature

    # name@care compares only where the target care is true
    results = {}
    for spec in names:
        name, _, care_name = spec.partition("@")
        signature = signature_of(name)
        care = signature_of(care_name) if care_name else mask
        matches = []
        for net, value in values.items():
            if (value ^ signature) & care == 0:
                matches.append((net, "equal"))
            elif (value ^ signature ^ mask) & care == 0:
                matches.append((net, "complement"))
        results[spec] = (f"{bin(signature & care).count('1')}/{bin(care).count('1')}", matches)
    return results


def verilog_name(net):
    return "\\" + net + " " if re.search(r"[^\w]", net) else net


def prove(design, work, name, net, invert):
    words, expression, _ = TARGETS[name]
    instances, inputs = design.cone(net)

    # each cone input must be a QN of a register of the target's words
    qn_of = {}
    for word in words:
        base, indices = WORDS[word]
        for index in (indices or [None]):
            qn_of[design.register(word, index)[1]["QN"]] = (word, index, indices)
        # duplicated registers hold the same value
        for index in (indices or [None]):
            key = base if indices is None else f"{base}[{index}]"
            for _, connections in design.registers[key][1:]:
                qn_of[connections["QN"]] = (word, index, indices)
    stray = sorted(net for net in inputs if net not in qn_of)
    lines = ["module cone_check (" + ", ".join(words) + ", ok);"]
    for word in words:
        _, indices = WORDS[word]
        if indices is None:
            lines.append(f"  input {word};")
        else:
            lines.append(f"  input [{indices.stop - 1}:{indices.start}] {word};")
    lines.append("  output ok;")
    for stray_net in stray:
        lines.append(f"  wire {verilog_name(stray_net)};")
    wires = set()
    for instance in instances:
        cell, connections = design.by_name[instance]
        for pin, pin_net in connections.items():
            wires.add(pin_net)
    for wire in sorted(wires - set(stray)):
        lines.append(f"  wire {verilog_name(wire)};")
    for qn, (word, index, indices) in sorted(qn_of.items()):
        if qn in inputs:
            lines.append(f"  assign {verilog_name(qn)} = ~{word}" + ("" if indices is None else f"[{index}]") + ";")
    for instance in instances:
        cell, connections = design.by_name[instance]
        pins = ", ".join(f".{pin}({verilog_name(pin_net)})" for pin, pin_net in connections.items())
        lines.append(f"  {cell} {verilog_name('cone_' + instance)} ({pins});")
    lines.append(CARRY if "live" in words else "")
    lines.append(STATE if "state" in words else "")
    lines.append(f"  wire reference = {expression};")
    lines.append(f"  assign ok = ({verilog_name(net)}) == ({'~' if invert else ''}reference);")
    lines.append("endmodule")
    os.makedirs(work, exist_ok=True)
    stem = os.path.join(work, f"{name}__{re.sub(r'[^A-Za-z0-9_]', '_', net)}")
    open(stem + ".v", "w").write("\n".join(lines) + "\n")

    # stray inputs are free, so a cone that needs one cannot be proved
    script = []
    for path in library_paths():
        # macros never sit in a cone, and the reader takes no bus pins
        if "fakeram" in os.path.basename(path):
            continue
        plain = os.path.join(work, os.path.basename(path).replace(".gz", ""))
        if not os.path.exists(plain):
            with gzip.open(path, "rt") if path.endswith(".gz") else open(path) as source:
                open(plain, "w").write(source.read())
        script.append(f"read_liberty -ignore_miss_func {plain}")
    script += [f"read_verilog -sv {stem}.v", "hierarchy -top cone_check", "flatten", "proc", "opt_clean",
               "sat -prove ok 1 -verify -show-inputs"]
    open(stem + ".ys", "w").write("\n".join(script) + "\n")
    run = subprocess.run(["yosys", "-q", "-l", stem + ".log", "-s", stem + ".ys"], capture_output=True, text=True)
    log = open(stem + ".log").read()
    proved = run.returncode == 0 and "SUCCESS!" in log
    # a failure counts only with a counterexample; anything else is an error of the check
    outcome = "PROVED" if proved else "FAILED" if "model found: FAIL!" in log else "ERROR"
    print(f"{outcome} {name} {'~' if invert else ''}= {net}: {len(instances)} cells, "
          f"{len(inputs)} inputs, {len(stray)} not in the target's registers")
    return proved


def main():
    if len(sys.argv) >= 2 and sys.argv[1] == "list":
        for name, (words, expression, _) in TARGETS.items():
            print(f"{name}: {expression} over {', '.join(words)}")
        return 0
    if len(sys.argv) < 5:
        print(__doc__)
        return 2
    command, netlist, work = sys.argv[1:4]
    design = Design(netlist, read_library(library_paths()))
    if command == "find":
        forced = []
        names = []
        for argument in sys.argv[4:]:
            match = re.fullmatch(r"(\w+)(?:\[(\d+)\])?=([01])", argument)
            if match:
                forced.append((match.group(1), int(match.group(2)) if match.group(2) else None, int(match.group(3))))
            else:
                names.append(argument)
        for name, (ones, matches) in find(design, names, forced).items():
            shown = ", ".join(f"{net} ({kind})" for net, kind in matches)
            print(f"FOUND {name} ones={ones}: {len(matches)} nets {shown}")
        return 0
    if command == "prove":
        invert = "--invert" in sys.argv
        return 0 if prove(design, work, sys.argv[4], sys.argv[5], invert) else 1
    print(__doc__)
    return 2


if __name__ == "__main__":
    sys.exit(main())
