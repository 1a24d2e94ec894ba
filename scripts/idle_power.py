#!/usr/bin/env python3
import argparse
import re
import subprocess
import sys
from pathlib import Path

NET = re.compile(r"^\((\S+) \(T0 (\d+)\) \(T1 (\d+)\)(?: \(T\w \d+\))* \(TC (\d+)\)")
FIGURES = ("workload_start_ns", "workload_end_ns", "idle_start_ns", "idle_end_ns")
SCOPE = ["npe_power_tb", "bench", "dut"]
RUN_SECONDS = 300
PERIOD = re.compile(r"^test workload seed \d+ clk period ([\d.]+) ns$")


def fail(message):
    print(f"idle_power: {message}", file=sys.stderr)
    sys.exit(1)


def run_bench(bench, log_path, period_ps, extra):
    command = [bench, "+test=workload", f"+period_ns={period_ps / 1000:g}"] + extra
    with open(log_path, "w") as log:
        try:
            status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=RUN_SECONDS).returncode
        except subprocess.TimeoutExpired:
            fail(f"the workload run timed out, see {log_path}")
    if status != 0:
        fail(f"the workload run exits with {status}, see {log_path}")
    return log_path.read_text().splitlines()


def windows(lines, log_path, period_ps):
    if not lines or "BENCH PASS" not in lines or any("BENCH FAIL" in line for line in lines):
        fail(f"the workload run does not pass, see {log_path}")
    periods = [float(match.group(1)) for match in map(PERIOD.match, lines) if match]
    if len(periods) != 1 or abs(1000 * periods[0] - period_ps) > 0.5:
        fail(f"the workload run in {log_path} does not run its core clock at {period_ps} ps")
    found = {}
    for line in lines:
        words = line.split()
        if len(words) == 3 and words[0] == "FIGURE" and words[1] in FIGURES:
            found[words[1]] = int(words[2])
    missing = [name for name in FIGURES if name not in found]
    if missing:
        fail(f"{log_path} prints no {', '.join(missing)}")
    times = [found[name] for name in FIGURES]
    if not times[0] < times[1] <= times[2] < times[3]:
        fail(f"windows out of order in {log_path}: {found}")
    return times


# high time and toggle count of every bit under the bench's design, by the netlist's dotted name
def read_saif(path):
    nets = {}
    duration = None
    timescale = None
    scopes = []
    blocks = []
    with open(path) as saif:
        for raw in saif:
            line = raw.strip()
            if line.startswith("(DURATION"):
                duration = int(line.split()[1].rstrip(")"))
            elif line.startswith("(TIMESCALE"):
                timescale = line.split()[1].rstrip(")")
            elif line.startswith("(INSTANCE"):
                scopes.append(line.split(None, 1)[1].replace("\\", ""))
                blocks.append("instance")
            elif line == "(NET":
                blocks.append("net")
            elif line == ")":
                if blocks and blocks.pop() == "instance":
                    scopes.pop()
            elif line.startswith("(") and blocks and blocks[-1] == "net":
                match = NET.match(line)
                if not match:
                    fail(f"{path}: unread line {line}")
                if scopes[:len(SCOPE)] != SCOPE:
                    continue
                name = ".".join(scopes[len(SCOPE):] + [match.group(1).replace("\\", "")])
                nets[name] = (int(match.group(3)), int(match.group(4)))
    if duration is None or timescale != "1ps":
        fail(f"{path}: no duration, or a time scale other than 1ps")
    if not nets:
        fail(f"{path}: nothing under {'/'.join(SCOPE)}")
    return duration, nets


# The simulator's activity file counts from time zero, so a window is the difference of two runs stopped at its ends
def write_window(folder, name, start, end, spoil):
    start_time, before = read_saif(folder / f"at_{start}.saif")
    end_time, after = read_saif(folder / f"at_{end}.saif")
    for stop, duration in ((start, start_time), (end, end_time)):
        if abs(duration - 1000 * stop) > 1000:
            fail(f"the activity to {stop} ns covers {duration} ps")
    window = end_time - start_time
    table = {key: (high - before.get(key, (0, 0))[0], toggles - before.get(key, (0, 0))[1])
             for key, (high, toggles) in after.items()}

    # a spoiled copy holds every clock gate open, as a clock that never stops would
    if spoil:
        gates = [key for key in table if key.endswith(".GCLK")]
        if not gates or "clk" not in table:
            fail("no clock gate output or clk in the activity to spoil")
        for key in gates:
            table[key] = table["clk"]
        name += "_spoiled"

    path = folder / f"{name}.tsv"
    with open(path, "w") as out:
        out.write(f"window_ps {window}\n")
        for key in sorted(table):
            high, toggles = table[key]
            out.write(f"{key} {high} {toggles}\n")
    print(f"activity {name}: {len(table)} signals over {window / 1000:.1f} ns ({start} to {end} ns) in {path}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("bench")
    parser.add_argument("folder", type=Path)
    parser.add_argument("--period-ps", type=int, required=True, help="the core clock period of the speed grade")
    parser.add_argument("--spoil", action="store_true")
    arguments = parser.parse_args()
    folder = arguments.folder
    folder.mkdir(parents=True, exist_ok=True)

    log_path = folder / "workload.log"
    times = windows(run_bench(arguments.bench, log_path, arguments.period_ps, []), log_path, arguments.period_ps)
    for stop in times:
        saif = folder / f"at_{stop}.saif"
        saif.unlink(missing_ok=True)
        run_bench(arguments.bench, folder / f"at_{stop}.log", arguments.period_ps,
                  [f"+stop_ns={stop}", f"+dump_file={saif}"])
        if not saif.exists():
            fail(f"the run to {stop} ns wrote no activity, see {folder / f'at_{stop}.log'}")

    write_window(folder, "workload", times[0], times[1], False)
    write_window(folder, "idle", times[2], times[3], arguments.spoil)


if __name__ == "__main__":
    main()
