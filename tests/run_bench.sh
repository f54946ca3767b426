#!/bin/bash
# Build and run the top-level testbench
set -e
cd "$(dirname "$0")/.."

build=build/bench/obj
sources="${BENCH_RTL:-rtl/*.sv sim/fakeram7_64x256.v sim/fakeram7_128x64.v}"
cells="${FLOW_HOME}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"
tests="${*:-sustained virus core_reset fabric_reset backpressure registers mbist mbist_fault one_ahead short_batch random:1 random:2}"

# Build
echo "building the bench into ${build}"
mkdir -p "${build}"
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
  --top-module aloft_fme_tb -Itb -v "${cells}" --Mdir "${build}" \
  tb/aloft_fme_tb.sv ${sources} > build/bench/build.log 2>&1 || { tail -40 build/bench/build.log; exit 1; }

# Runs
period=0.9259
stuck=$(sed -n 's/.*STUCK_SRAM_PATH = "\(.*\)";/\1/p' tb/aloft_fme_tb.sv)
for entry in ${tests}; do
  test=${entry%%:*}
  args="+test=${test}"
  log="build/bench/${test}.log"
  if [[ "${entry}" == *:* ]]; then
    args="${args} +seed=${entry##*:}"
    log="build/bench/${test}_${entry##*:}.log"
  fi
  [[ "${test}" == mbist_fault ]] && args="${args} +sram_stuck=${stuck}"
  start=$(date +%s.%N)
  "${build}/Valoft_fme_tb" ${args} +period_ns=${period} > "${log}" 2>&1 || true
  seconds=$(echo "$(date +%s.%N) - ${start}" | bc)
  verdict=$(grep -E "^BENCH (PASS|FAIL)" "${log}" | tail -1)
  figure=$(grep "^FIGURE" "${log}" | tr '\n' ' ')
  printf "%-24s %6.2f s  %s %s\n" "${args}" "${seconds}" "${verdict:-no verdict}" "${figure}"
done
