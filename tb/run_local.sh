#!/bin/sh
# usage: tb/run_local.sh [TEST ...]
# RTL_FILES and CASES replace the design's file list and tests/cases for bring-up, BUILD_DIR the build folder.
set -u
cd "$(dirname "$0")/.."

build=${BUILD_DIR:-build/tb}
cases=${CASES:-tests/cases}
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog

if [ -n "${RTL_FILES:-}" ]; then
  files=$RTL_FILES
else
  files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') || exit 1
fi
if [ -z "$files" ]; then
  echo "run_local: no RTL files listed in design.json" >&2
  exit 1
fi

if [ $# -gt 0 ]; then
  tests=$*
else
  tests=$(ls "$cases"/*.stim 2>/dev/null | sed 's|.*/||; s|\.stim$||')
fi
if [ -z "$tests" ]; then
  echo "run_local: no tests in $cases" >&2
  exit 1
fi

# build; kit cells without a model in tb/models come from the kit's library
mkdir -p "$build"
verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style \
  --top-module oneida_scl_tb --timescale 1ns/1ps +define+FUNCTIONAL \
  -MAKEFLAGS OPT_FAST=-O2 \
  -Mdir "$build/obj" -o oneida_scl_tb \
  $files \
  "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_1P_256x48_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  tb/models/*.v \
  -v "$cells/sg13g2_stdcell.v" -v "$cells/sg13g2_udp.v" \
  tb/oneida_scl_tb.sv > "$build/build.log" 2>&1
if [ $? -ne 0 ]; then
  tail -n 30 "$build/build.log" >&2
  echo "run_local: build failed, see $build/build.log" >&2
  exit 1
fi

# runs
status=0
total_start=$(date +%s.%N)
for test in $tests; do
  start=$(date +%s.%N)
  "$build/obj/oneida_scl_tb" +test="$test" +cases="$cases/" +period_ns=6.1728 +verilator+quiet > "$build/$test.log" 2>&1
  code=$?
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  # the simulator's own closing lines start with a dash
  last=$(grep -v '^- ' "$build/$test.log" | tail -n 1)
  if [ $code -eq 0 ] && [ "$last" = "BENCH PASS" ]; then
    verdict=pass
  else
    verdict=FAIL
    status=1
  fi
  printf '%-10s %-4s %6.1f s  %s\n' "$test" "$verdict" "$seconds" \
    "$(grep -m 1 '^MISMATCH' "$build/$test.log" | cut -c 1-150)"
done
printf 'total %.1f s\n' "$(echo "$(date +%s.%N) - $total_start" | bc)"
exit $status
