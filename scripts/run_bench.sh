#!/usr/bin/env bash
# usage: scripts/run_bench.sh BUILD_FOLDER [JOBS] [PERIOD_NS]
set -euo pipefail

build=$1
jobs=${2:-4}
period=${3:-1.0}
mkdir -p "$build"

# sources and runs from design.json
json_list() {
  python3 -c 'import json, sys
design = json.load(open("design.json"))
for key in sys.argv[1].split("."):
    design = design[key]
print("\n".join(design) if isinstance(design, list) else design)' "$1"
}
mapfile -t rtl_files < <(json_list files)
mapfile -t bench_files < <(json_list bench.files)
mapfile -t runs < <(json_list bench.plusargs)
bench_top=$(json_list bench.top)
timescale=$(json_list bench.timescale)
models=(tb/models/*.v)

# build
if ! verilator --binary --timing -j "$jobs" --timescale "$timescale" -Wno-fatal -Wno-lint -Wno-style \
    --top-module "$bench_top" --Mdir "$build/obj" -o bench \
    "${rtl_files[@]}" "${models[@]}" "${bench_files[@]}" > "$build/build.log" 2>&1; then
  tail -30 "$build/build.log"
  echo "bench: build failed, see $build/build.log"
  exit 1
fi

# runs, each with the core clock period last
passed=0
failed=0
index=0
for run in "${runs[@]}"; do
  index=$((index + 1))
  log="$build/run$index.log"
  read -r -a words <<< "$run"
  status=0
  timeout 300 "$build/obj/bench" "${words[@]}" +period_ns="$period" > "$log" 2>&1 || status=$?
  # the simulator's own report after the end does not count as the bench's last line
  last=$(grep -v -E '^\s*$|^- ' "$log" | tail -1 || true)
  if [[ $status -eq 0 && $last == "BENCH PASS" ]] && ! grep -q -E 'BENCH FAIL|%Error|Assertion failed' "$log"; then
    echo "PASS $run"
    passed=$((passed + 1))
  else
    echo "FAIL $run (exit $status, last line '$last', see $log)"
    failed=$((failed + 1))
  fi
done

echo "bench: $passed passed, $failed failed"
[[ $failed -eq 0 && $passed -gt 0 ]]
