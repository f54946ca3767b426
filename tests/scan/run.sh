#!/bin/bash
# Scan shift check on a gate-level netlist
#
# Usage: tests/scan/run.sh fme_lane LANE.v
#        tests/scan/run.sh aloft_fme TOP.v LANE.v
set -e
[ $# -ge 2 ] || { sed -n 4,5p "$0"; exit 2; }
level=$1
shift
netlists=()
for netlist in "$@"; do
  [ -f "${netlist}" ] || { echo "scan: no netlist ${netlist}"; exit 2; }
  netlists+=("$(realpath "${netlist}")")
done
cd "$(dirname "$0")/../.."

build=build/scan_sim/${level}_$(basename "${netlists[0]}" .v)
mkdir -p "${build}"
start=${SECONDS}

# Trace the chains
echo "scan: tracing chains into ${build}"
python3 tests/scan/trace_chains.py "${level}" "${build}" "${netlists[@]}"

# Cell models from the typical Liberty files
# The clock gate has no function in Liberty, so its model comes from sim/.
echo "scan: writing models of $(wc -l < "${build}/masters.txt") cells"
libraries=$(ls "${FLOW_HOME}"/platforms/asap7/lib/NLDM/asap7sc7p5t_*_{L,R,SL}VT_TT_nldm_2*.lib*)
{
  for library in ${libraries}; do
    echo "read_liberty -ignore_miss_func ${library}"
  done
  echo "select $(tr '\n' ' ' < "${build}/masters.txt")"
  echo "write_verilog -selected -noattr ${build}/cells.v"
} > "${build}/cells.ys"
TMPDIR=/tmp yosys -q -s "${build}/cells.ys" > "${build}/cells.log" 2>&1 \
  || { tail -20 "${build}/cells.log"; exit 1; }

# Build
echo "scan: building with Verilator"
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --x-initial unique \
  --top-module scan_tb --Mdir "${build}/obj" -I"${build}" \
  tests/scan/scan_tb.sv "${build}/scan_dut.sv" "${netlists[@]}" \
  "${build}/cells.v" "${build}/physical.v" sim/ICGx1_ASAP7_75t_R.v sim/fakeram7_*.v \
  > "${build}/build.log" 2>&1 || { tail -30 "${build}/build.log"; exit 1; }

# Shift twice from different random states
# Verilator has no X, so flops and latches start from random values. A scan
# path that depends on them will very likely fail under one of the seeds.
failures=""
for seed in 1 2; do
  echo "scan: shifting with seed ${seed}"
  "${build}/obj/Vscan_tb" +verilator+seed+${seed} +verilator+rand+reset+2 | tee "${build}/run_${seed}.log"
  result=$(sed -n 's/^scan: \([0-9]*\) bits compared, \([0-9]*\) mismatches$/\2 of \1/p' "${build}/run_${seed}.log")
  case "${result}" in
    "") failures+=", seed ${seed} did not finish" ;;
    0\ *) ;;
    *) failures+=", ${result} bits wrong with seed ${seed}" ;;
  esac
done

echo "scan: finished in $((SECONDS - start)) s"
if [ -n "${failures}" ]; then
  echo "SCAN FAIL: ${level}${failures}"
  exit 1
fi
echo "SCAN PASS: ${level} $(cat "${build}/summary.txt")"
