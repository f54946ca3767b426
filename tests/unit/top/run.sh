#!/bin/bash
# Top-level reset unit tests
#
# Usage: tests/unit/top/run.sh
set -e
cd "$(dirname "$0")/../../.."

build=build/unit_top
mkdir -p "${build}"
passed=0
failed=0

# Judge one run by its closing line
judge() {
  local name=$1 log=$2 word=$3
  if grep -q "^${word} PASS" "${log}"; then
    passed=$((passed + 1))
  else
    echo "unit_top: ${name} failed, see ${log}"
    failed=$((failed + 1))
  fi
}

# AHB-Lite slave held through a fabric reset
echo "unit_top: AHB slave around a fabric reset"
iverilog -g2012 -o "${build}/ahb_reset" -s ahb_reset_tb tests/unit/top/ahb_reset_tb.sv \
  rtl/fme_ahb_slave.sv rtl/fme_registers.sv rtl/fme_reset_sync.sv rtl/fme_clock_gate.sv \
  sim/ICGx1_ASAP7_75t_R.v > "${build}/ahb_reset_build.log" 2>&1 \
  || { grep -v "sorry: constant selects" "${build}/ahb_reset_build.log" | tail -20; exit 1; }
vvp -n "${build}/ahb_reset" | tee "${build}/ahb_reset.log" | grep -v "^VCD"
judge ahb_reset "${build}/ahb_reset.log" AHB_RESET

# Configuration crossing under fabric reset, at the design's clocks and with a slower core
echo "unit_top: configuration crossing under fabric reset"
iverilog -g2012 -o "${build}/config_crossing" -s config_crossing_tb tests/unit/top/config_crossing_tb.sv \
  rtl/fme_config_crossing.sv rtl/fme_sync.sv rtl/fme_reset_sync.sv > "${build}/config_crossing_build.log" 2>&1 \
  || { tail -20 "${build}/config_crossing_build.log"; exit 1; }
for run in "0.9259 1" "0.9259 7" "2.7 3"; do
  set -- ${run}
  log="${build}/config_crossing_$1_$2.log"
  vvp -n "${build}/config_crossing" "+core_ns=$1" "+seed=$2" | tee "${log}"
  judge "config_crossing core_ns=$1 seed=$2" "${log}" CONFIG_CROSSING
done

# Core reset at the top level: edge A, the strip copies and the lane reset
echo "unit_top: core reset at the top level, building"
files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module core_reset_tb \
  --Mdir "${build}/obj_core_reset" tests/unit/top/core_reset_tb.sv ${files} sim/*.v \
  > "${build}/core_reset_build.log" 2>&1 || { tail -30 "${build}/core_reset_build.log"; exit 1; }
echo "unit_top: core reset at the top level, running"
"${build}/obj_core_reset/Vcore_reset_tb" | tee "${build}/core_reset.log" | grep -v "^- "
judge core_reset "${build}/core_reset.log" CORE_RESET

echo "unit_top: ${passed} passed, ${failed} failed"
[ "${failed}" -eq 0 ]
