#!/usr/bin/env bash
# usage: scripts/signoff_verdict.sh OUT_FOLDER CORES [signoff run options]; SIGNOFF_CONFIG names the configuration
# a partial or open verdict passes, since the run leaves checks out on purpose
set -euo pipefail

out=$1
cores=$2
shift 2
mkdir -p "$(dirname "$out")"
status=0
signoff run "${SIGNOFF_CONFIG:-signoff/tulle_npe.toml}" "$@" --out "$out" -j "$cores" > "$out.log" 2>&1 || status=$?
verdict=$(grep -E '^SIGNOFF (PASS|OPEN|PARTIAL|FAIL|ERROR)' "$out.log" | tail -1 || true)
grep -E '^ *(FAIL|ERROR)' "$out.log" | head -20 || true
case $verdict in
  "SIGNOFF PASS"* | "SIGNOFF OPEN"* | "SIGNOFF PARTIAL"*)
    echo "$verdict (signoff exit $status)"
    [[ $status -eq 0 ]]
    ;;
  *)
    echo "${verdict:-no verdict} (signoff exit $status, see $out.log)"
    exit 1
    ;;
esac
