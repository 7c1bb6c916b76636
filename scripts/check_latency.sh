#!/bin/bash
# Verdict latency of the RTL in Verilator. A case file adds its plusargs.
# CHECK_DESIGN names the revision's design.json.
# Usage: scripts/check_latency.sh WORK_FOLDER [CASE_FILE]
set -u
work=$1
case_file=${2:-}
threads=${CHECK_THREADS:-3}
library=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM

mkdir -p "$work"
design=${CHECK_DESIGN:-design.json}
files=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "$design") || exit 1

# The RTL instantiates the kit's clock gate, whose model comes from its Liberty.
echo ICGx1_ASAP7_75t_L > "$work/cells.txt"
if ! python3 scripts/liberty_models.py "$work/cells.v" "$work/cells.txt" \
    "$library/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib"; then
  echo "FAIL  latency        no clock gate model"
  exit 1
fi

# shellcheck disable=SC2086
if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
    --top-module latency_bench -Mdir "$work/obj" -o latency_bench -j "$threads" \
    $files "$work/cells.v" tb/macros/*.v scripts/latency_bench.sv > "$work/build.log" 2>&1; then
  echo "FAIL  latency        the bench did not build (see $work/build.log)"
  exit 1
fi

log=$work/latency.log
plusargs=""
if [ -n "$case_file" ]; then
  log=$work/$(basename "$case_file" .args).log
  plusargs=$(grep -v '^#' "$case_file") || exit 1
fi
# shellcheck disable=SC2086
"$work/obj/latency_bench" $plusargs > "$log" 2>&1
grep -E '^(PASS|FAIL)|^latency_bench' "$log"
if grep -q '^latency_bench: all .* within their limits' "$log" && ! grep -q '^FAIL' "$log"; then
  echo "check_latency: PASS"
  exit 0
fi
echo "check_latency: FAIL"
exit 1
