#!/bin/bash
# Four-state idle check with Icarus
#
# Usage: tests/fourstate/run.sh [+before_reset]
set -e
cd "$(dirname "$0")/../.."

build=build/fourstate
mkdir -p "${build}"

# Build from the design's own file list
files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
echo "fourstate: compiling into ${build}"
iverilog -g2012 -o "${build}/fourstate" -s fourstate_tb tests/fourstate/fourstate_tb.sv ${files} sim/*.v \
  > "${build}/compile.log" 2>&1 || { grep -v "sorry: constant selects" "${build}/compile.log" | tail -30; exit 1; }

# Run
echo "fourstate: running"
vvp -n "${build}/fourstate" "$@" | tee "${build}/run.log"
grep -q "^FOURSTATE PASS" "${build}/run.log"
