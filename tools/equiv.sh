#!/usr/bin/env bash
# usage: tools/equiv.sh WORK_FOLDER NETLIST STAGES_FOLDER [GOLDEN_NETLIST], with TOP, RTL_FILES, SLOW_LIBS, MACRO_LIBS,
# THREADS and EQUIV_WALL_S from make. STAGES_FOLDER - gives no hints. A golden netlist takes the place of the RTL,
# whose reference then gives only the macro boxes.
set -euo pipefail

netlist=$(realpath -e "$2")
stages=-
if [[ $3 != - ]]; then
  stages=$(realpath -e "$3")
  [[ -d $stages ]] || { echo "equiv: $stages is not a folder"; exit 1; }
fi
golden=
if [[ $# -ge 4 ]]; then
  golden=$(realpath -e "$4")
fi
rtl=()
for file in $RTL_FILES; do
  rtl+=("$(realpath -e "$file")")
done

# eqcheck refuses inputs in its own folder and paths through a link, so it runs in the real folder with its inputs
# one level below
rm -rf "$1"
mkdir -p "$1/in"
cd "$(realpath -e "$1")"

libraries=()
for lib in $SLOW_LIBS $MACRO_LIBS; do
  libraries+=(--lib "$lib")
done
if ! gatesyn ref --top "$TOP" "${libraries[@]}" --remove-port scan_out --findings in/findings.txt -o in/ref.v \
    "${rtl[@]}" > ref.log 2>&1; then
  tail -20 ref.log
  echo "equiv: FAIL, the reference could not be written"
  exit 1
fi

# the scan outputs are not in the RTL's function, so they leave the netlist too
strip_scan() {
python3 - "$1" "$2" <<'PYTHON'
import re, sys
text = open(sys.argv[1]).read()
header, semicolon, body = text.partition(";")
header, count = re.subn(r"\s*\bscan_out\s*,", "", header)
if count == 0:
    header, count = re.subn(r",\s*scan_out\b", "", header)
body, declared = re.subn(r"\n\s*output\s+\[15:0\]\s+scan_out\s*;", "", body)
body = re.sub(r"\n\s*assign\s+scan_out\[\d+\]\s*=[^;]*;", "", body)
# where a port buffer drives a scan output, its pin is left open
body = re.sub(r"(\.\w+)\(scan_out\[\d+\]\)", r"\1()", body)
if count != 1 or declared != 1 or "scan_out" in body:
    sys.exit("equiv: scan_out could not be taken out of the netlist")
open(sys.argv[2], "w").write(header + semicolon + body)
PYTHON
}
strip_scan "$netlist" in/net.v
reference=in/ref.v
if [[ -n $golden ]]; then
  strip_scan "$golden" in/golden.v
  reference=in/golden.v
fi
hints=
if [[ $stages != - ]]; then
  cp -r "$stages" in/stages
  hints="hints: ['in/stages']"
fi

{
  echo "input_paths:"
  echo "  - ['$reference', 'in/ref.v.boxes']"
  echo "  - ['in/net.v', 'in/ref.v.boxes']"
  echo "verilog_design1_top: '$TOP'"
  echo "verilog_design2_top: '$TOP'"
  echo "liberty_files: [$(echo $SLOW_LIBS $MACRO_LIBS | sed 's/ /, /g')]"
  echo "mode: replace"
  echo "golden_x: dont_care"
  echo "coarse_cells: true"
  echo "clock: [clk, hclk]"
  echo "reset: {rst_n: 0, hresetn: 0}"
  echo "reset_cycles: 24"
  echo "constants: {scan_en: 0, test_mode: 0}"
  echo "control_rule: off"
  [[ -z $hints ]] || echo "$hints"
  echo "threads: $THREADS"
  echo "budget_wall_s: $EQUIV_WALL_S"
  echo "report_json: report.json"
  echo "log_file: eqcheck.log"
} > in/job.yaml

# only exit 0 is a proof; 2 is no answer
status=0
eqcheck --config in/job.yaml > eqcheck.out 2>&1 || status=$?
grep -h "Verdict:" eqcheck.out | tail -1 | cut -c1-400 || true
if [[ $status -ne 0 ]]; then
  echo "equiv: FAIL (eqcheck exit $status, see $PWD/eqcheck.out)"
  exit 1
fi
echo "equiv: PASS"
