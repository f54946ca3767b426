#!/bin/bash
# Tile and result latency check
#
# Usage: tests/latency/run.sh [tile_limit [result_limit]]
set -e
cd "$(dirname "$0")/../.."

tile_limit=${1:-6}
result_limit=${2:-5}
build=build/latency
mkdir -p "${build}"

# Build from the design's own file list
files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
echo "latency: building into ${build}"
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
  --top-module latency_tb --Mdir "${build}/obj" \
  tests/latency/latency_tb.sv ${files} sim/*.v > "${build}/build.log" 2>&1 \
  || { tail -30 "${build}/build.log"; exit 1; }

# Run
echo "latency: running"
status=0
"${build}/obj/Vlatency_tb" | tee "${build}/run.log" || status=1
[ ${status} -eq 0 ] || { echo "latency: FAIL, simulation stopped with an error"; exit 1; }

# Judge the figures
tile=$(sed -n 's/^FIGURE tile_latency_cycles \(-\?[0-9]*\)$/\1/p' "${build}/run.log")
result=$(sed -n 's/^FIGURE result_latency_cycles \(-\?[0-9]*\)$/\1/p' "${build}/run.log")
if [ -z "${tile}" ] || [ -z "${result}" ] || [ "${tile}" -lt 0 ] || [ "${result}" -lt 0 ]; then
  echo "latency: FAIL, an event was never seen"
  exit 1
fi
verdict=PASS
if [ "${tile}" -gt "${tile_limit}" ]; then
  echo "latency: tile latency ${tile} cycles exceeds ${tile_limit}"
  verdict=FAIL
fi
if [ "${result}" -gt "${result_limit}" ]; then
  echo "latency: result latency ${result} cycles exceeds ${result_limit}"
  verdict=FAIL
fi
echo "latency: ${verdict} (tile ${tile} of ${tile_limit} cycles, result ${result} of ${result_limit} cycles)"
[ "${verdict}" = PASS ]
