#!/usr/bin/env bash
# usage: scripts/eco_cone_proofs.sh BASE_NETLIST PATCHED_NETLIST WORK, with NETLIST_LIBS naming the Liberty files
set -uo pipefail

base=$1
patched=$2
work=$3
cones="$(dirname "$0")/eco_cones.py"
mkdir -p "$work"
failed=0

expect() {
  local outcome=$1 netlist=$2
  shift 2
  local line
  line=$(python3 "$cones" prove "$netlist" "$work" "$@" | tail -1)
  echo "$line"
  [[ $line == "$outcome "* ]] || failed=$((failed + 1))
}

# source nets of the release 1.1 netlist
expect PROVED "$base" null1 _027624_
expect PROVED "$base" frozen1 net5252
expect PROVED "$base" step_plain_frozen _040888_
expect PROVED "$base" more_frozen_plain _040886_
expect PROVED "$base" clear_decode _032003_
expect PROVED "$base" wdata5 _016855_
expect PROVED "$base" load net1937
expect PROVED "$base" global_hit _024674_
expect PROVED "$base" index_0_raw _031738_ --invert
expect PROVED "$base" index_3_raw _031992_ --invert
expect PROVED "$base" core_reset net3014

# new nets of the patched netlist
expect PROVED "$patched" clear_decode eco_clear_errors
expect PROVED "$patched" open_carried eco_count_carried
expect PROVED "$patched" set eco_count_set
expect PROVED "$patched" limit_next eco_limit_next
expect PROVED "$patched" load_id eco_read_id
expect PROVED "$patched" load_errors eco_read_errors

# wrong nets, which must fail: the plain compare with the frozen term, a neighbouring decode, a wrong polarity and
# the open lists without the row's open state
expect FAILED "$base" sat_select _027756_
expect FAILED "$base" index_3_raw _031738_ --invert
expect FAILED "$patched" set eco_count_full_n --invert
expect FAILED "$patched" open_carried eco_count_open

if [[ $failed -ne 0 ]]; then
  echo "eco-cones: FAIL, $failed results not as expected"
  exit 1
fi
echo "eco-cones: PASS"
