#!/usr/bin/env python3
"""Prepare a scan shift simulation of the stitched netlist, or judge its log.

scan_shift.py prepare NETLIST CHAINS_REPORT CELL_MODELS_DIR OUT_DIR [--spoil]
scan_shift.py judge LOG
"""

import argparse
import pathlib
import re
import sys

CHAINS = 16
EXTRA_SHIFTS = 64
PASS_LINE = "SCAN SHIFT PASS"


def read_chains(report):
    lengths = {}
    for line in pathlib.Path(report).read_text().splitlines():
        words = line.split()
        if words and words[0] == "chain":
            if len(words) < 6:
                sys.exit(f"scan-sim: cannot read '{line}' in {report}")
            lengths[int(words[1])] = (int(words[3]), words[4])
        elif words and words[0] != "synchronizer_first_stages":
            sys.exit(f"scan-sim: cannot read '{line}' in {report}")
    if sorted(lengths) != list(range(CHAINS)):
        sys.exit(f"scan-sim: {report} lists chains {sorted(lengths)}, expected 0 to {CHAINS - 1}")
    return lengths


def input_ports(netlist):
    ports = []
    for match in re.finditer(r"^\s*input\s+(\[\d+:\d+\]\s+)?(\w+)\s*;", netlist, re.M):
        ports.append(match.group(2))
    return ports


def spoil(netlist, instance):
    # one flop of a chain reads a constant, which cuts the chain there
    found = re.search(re.escape("\\" + instance) + r"\s+\(", netlist)
    if not found:
        sys.exit(f"scan-sim: no instance {instance} to spoil")
    match = re.compile(r"\.SI\([^)]*\)").search(netlist, found.end())
    return netlist[:match.start()] + ".SI(1'b0)" + netlist[match.end():]


def bench(lengths, inputs):
    longest = max(length for length, _ in lengths.values())
    shifts = longest + EXTRA_SHIFTS
    length_list = ", ".join(str(lengths[chain][0]) for chain in range(CHAINS))
    ties = "\n".join(f"    .{port}('0)," for port in inputs
                     if port not in ("clk", "hclk", "rst_n", "hresetn", "scan_en", "test_mode", "scan_in"))
    return f"""`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = {CHAINS};
  localparam int SHIFTS = {shifts};
  localparam int LENGTH [CHAINS] = '{{{length_list}}};

  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  always #5 clk = ~clk;
  always #5 hclk = ~hclk;

  tulle_npe dut (
    .clk(clk),
    .hclk(hclk),
    .rst_n(1'b1),
    .hresetn(1'b1),
    .scan_en(1'b1),
    .test_mode(1'b1),
    .scan_in(scan_in),
{ties}
    .scan_out(scan_out)
  );

  function automatic bit pattern(int chain, int shift);
    int unsigned mixed;
    mixed = 32'(shift) * 32'd2654435761 + 32'(chain) * 32'd40503 + 32'd12345;
    return mixed[17] ^ mixed[9];
  endfunction

  int checked [CHAINS];
  int wrong [CHAINS];
  int faults = 0;

  // every flop has only QN, so a chain returns its input inverted once for each flop
  initial begin
    for (int shift = 0; shift < SHIFTS; shift++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (shift >= LENGTH[chain]) begin
          bit expected;
          expected = pattern(chain, shift - LENGTH[chain]) ^ LENGTH[chain][0];
          checked[chain]++;
          if (scan_out[chain] !== expected) begin
            wrong[chain]++;
            if (wrong[chain] <= 3)
              $display("chain %0d shift %0d: scan_out %b, expected %b", chain, shift, scan_out[chain], expected);
          end
        end
        scan_in[chain] = pattern(chain, shift);
      end
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d length %0d checked %0d wrong %0d", chain, LENGTH[chain], checked[chain], wrong[chain]);
      if (wrong[chain] != 0 || checked[chain] < {EXTRA_SHIFTS})
        faults++;
    end
    if (faults == 0)
      $display("{PASS_LINE}");
    else
      $display("SCAN SHIFT FAIL (%0d chains)", faults);
    $finish;
  end

endmodule
"""


def prepare(arguments):
    out = pathlib.Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    lengths = read_chains(arguments.report)
    netlist = pathlib.Path(arguments.netlist).read_text()

    # the kit's simulation models are RVT only; LVT and SLVT cells have the same functions, so they are simulated
    # as their RVT twins
    netlist = re.sub(r"\b(\w+)_ASAP7_75t_(L|SL)\b", r"\1_ASAP7_75t_R", netlist)
    if arguments.spoil:
        netlist = spoil(netlist, lengths[3][1])
    (out / "netlist.v").write_text(netlist)

    (out / "scan_shift_tb.sv").write_text(bench(lengths, input_ports(netlist)))
    models = sorted(str(path) for path in pathlib.Path(arguments.models).glob("asap7sc7p5t_*.v"))
    models.append(str(pathlib.Path(arguments.models) / "empty.v"))
    macros = sorted(str(path) for path in pathlib.Path("tb/models").glob("fakeram_*.v"))
    files = models + macros + [str(out / "netlist.v"), str(out / "scan_shift_tb.sv")]
    (out / "files.f").write_text("\n".join(files) + "\n")
    print(f"scan-sim: {CHAINS} chains of {min(l for l, _ in lengths.values())} to "
          f"{max(l for l, _ in lengths.values())} flops" + (", chain 3 cut" if arguments.spoil else ""))


def judge(arguments):
    log = pathlib.Path(arguments.log)
    if not log.exists():
        print(f"scan-sim: FAIL, no log {log}")
        return 1
    lines = log.read_text().splitlines()
    for line in lines:
        if line.startswith("chain ") and " wrong " in line and not line.endswith(" wrong 0"):
            print(line)
    if PASS_LINE in lines:
        print("scan-sim: PASS")
        return 0
    verdict = [line for line in lines if line.startswith("SCAN SHIFT")]
    print("scan-sim: FAIL" + (f" ({verdict[-1]})" if verdict else ", the simulation gave no verdict"))
    return 1


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    prepare_parser = commands.add_parser("prepare")
    prepare_parser.add_argument("netlist")
    prepare_parser.add_argument("report")
    prepare_parser.add_argument("models")
    prepare_parser.add_argument("out")
    prepare_parser.add_argument("--spoil", action="store_true")
    judge_parser = commands.add_parser("judge")
    judge_parser.add_argument("log")
    arguments = parser.parse_args()
    if arguments.command == "prepare":
        prepare(arguments)
        return 0
    return judge(arguments)


if __name__ == "__main__":
    sys.exit(main())
