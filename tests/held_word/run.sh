#!/bin/bash
# Held status word check on every bench run
#
# Usage: tests/held_word/run.sh [run ...]
#
# The sign-off bench may not look inside the design, so this script builds
# the same bench with a checker bound into the status crossing and runs the
# bench runs of design.json (all by default, or those named).
set -e
cd "$(dirname "$0")/../.."

build=build/held_word
mkdir -p "${build}"

# Build the bench with the checker
files=$(python3 -c 'import json; d = json.load(open("design.json")); print(" ".join(d["bench"]["files"] + d["files"]))')
echo "held_word: building the bench into ${build}/obj"
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module aloft_fme_tb -Itb \
  --Mdir "${build}/obj" ${files} sim/*.v tests/held_word/fme_status_crossing_check.sv \
  > "${build}/build.log" 2>&1 || { tail -30 "${build}/build.log"; echo "held_word: FAIL, bench build"; exit 1; }

# Run each bench run and read the checker's closing line
python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))' > "${build}/runs"
status=0
while read -r args; do
  name=$(echo "${args}" | sed 's/^+test=\([^ ]*\).*/\1/')
  if [ $# -gt 0 ] && [[ ! " $* " =~ " ${name} " ]]; then
    continue
  fi
  log="${build}/${name}.log"
  "${build}/obj/Valoft_fme_tb" ${args} > "${log}" 2>&1 || true
  summary=$(grep "^held status word:" "${log}" || true)
  if [ -z "${summary}" ]; then
    echo "held_word: ${name}: FAIL, no checker summary (see ${log})"
    grep -m 3 "Error\|ERROR\|BENCH FAIL" "${log}" || true
    status=1
  elif ! grep -q "^BENCH PASS" "${log}" || grep -q "BENCH FAIL\|%Error" "${log}"; then
    echo "held_word: ${name}: FAIL, ${summary#held status word: }"
    grep -m 3 "Error\|ERROR\|BENCH FAIL" "${log}" || true
    status=1
  elif ! echo "${summary}" | grep -q " 0 changes under a capture"; then
    echo "held_word: ${name}: FAIL, ${summary#held status word: }"
    status=1
  else
    echo "held_word: ${name}: ${summary#held status word: }"
  fi
done < "${build}/runs"

if [ ${status} -ne 0 ]; then
  echo "held_word: FAIL"
  exit 1
fi
echo "held_word: PASS"
