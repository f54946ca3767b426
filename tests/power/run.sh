#!/bin/bash
# Virus against sustained cell power
#
# Usage: tests/power/run.sh fme_lane|aloft_fme
set -e
cd "$(dirname "$0")/../.."

level=$1
case "${level}" in
  fme_lane) scope=aloft_fme_tb.dut.u_lane0 ;;
  aloft_fme) scope=aloft_fme_tb.dut ;;
  *) echo "usage: tests/power/run.sh fme_lane|aloft_fme"; exit 2 ;;
esac
build=build/power_ratio/${level}
mkdir -p "${build}"
start=${SECONDS}

# Pass limits, the second in percent of the standard-cell register outputs
ratio_floor=${POWER_RATIO_FLOOR:-1.2}
annotated_floor=${POWER_ANNOTATED_FLOOR:-80}

# Routed database; POWER_STAGE=3_place takes the placed one while the layout is unfinished
results=build/flow_${level}/results/asap7/${level}/base
stage=${POWER_STAGE:-6_final}
if [ "${stage}" = 6_final ]; then
  spef=${results}/6_final.spef
  estimate=0
else
  spef=${build}/${stage}_estimated.spef
  estimate=1
fi
for input in "${results}/${stage}.odb" "${results}/${stage}.sdc"; do
  [ -f "${input}" ] || { echo "power: FAIL, ${input} is missing"; exit 1; }
done
[ ${estimate} -eq 1 ] || [ -f "${spef}" ] || { echo "power: FAIL, ${spef} is missing"; exit 1; }

# Typical libraries and macros
lib_dir=${FLOW_HOME}/platforms/asap7/lib/NLDM
libs=$(echo "${lib_dir}"/asap7sc7p5t_*_{LVT,RVT,SLVT}_TT_nldm_2*.lib*)
libs="${libs} ${lib_dir}/fakeram7_64x256.lib ${lib_dir}/fakeram7_128x64.lib"
if [ "${level}" = aloft_fme ]; then
  lane_view=build/flow_fme_lane/results/asap7/fme_lane/views/fme_lane_typical.lib
  [ -f "${lane_view}" ] || { echo "power: FAIL, ${lane_view} is missing"; exit 1; }
  libs="${libs} ${lane_view}"
fi
macros=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["macros"]))')
export POWER_LIBS="${libs}" POWER_MACROS="${macros}" POWER_LEVEL=${level}

# Netlist and parasitics
netlist=${build}/${level}.v
if [ ${estimate} -eq 1 ]; then
  echo "power: ${level} ${stage}, parasitics estimated from the placement"
else
  echo "power: ${level} ${stage}, parasitics from ${spef}"
fi
POWER_DB=${results}/${stage}.odb POWER_NETLIST=${netlist} POWER_SPEF=${spef} POWER_ESTIMATE=${estimate} \
  openroad -no_init -no_splash -threads 4 -exit tests/power/extract.tcl > "${build}/extract.log" 2>&1 \
  || { tail -20 "${build}/extract.log"; echo "power: FAIL, netlist extraction"; exit 1; }

# Bench with the power window
files=$(python3 -c 'import json; d = json.load(open("design.json")); print(" ".join(d["bench"]["files"] + d["files"]))')
echo "power: building the bench into ${build}/obj"
verilator --binary --timing --trace --trace-max-array 4096 --trace-max-width 4096 -j 4 \
  -Wno-fatal -Wno-lint -Wno-style --top-module aloft_fme_tb -Itb --Mdir "${build}/obj" \
  "tests/power/${level}.vlt" ${files} sim/*.v tests/power/power_window.sv tests/power/power_window_bind.sv \
  > "${build}/build.log" 2>&1 || { tail -30 "${build}/build.log"; echo "power: FAIL, bench build"; exit 1; }

# Check each run, then dump its window
for test in sustained virus; do
  echo "power: ${test}: bench run"
  "${build}/obj/Valoft_fme_tb" +test=${test} > "${build}/${test}_bench.log" || true
  grep -q "^BENCH PASS" "${build}/${test}_bench.log" \
    || { tail -5 "${build}/${test}_bench.log"; echo "power: FAIL, ${test} bench run"; exit 1; }
  "${build}/obj/Valoft_fme_tb" +test=${test} +power_vcd="${build}/${test}_rtl.vcd" > "${build}/${test}_dump.log" \
    || { echo "power: FAIL, ${test} dump run"; exit 1; }
  grep "power window closes" "${build}/${test}_dump.log" | sed "s/^/power: ${test}: /"
done

# Map both dumps onto the netlist
echo "power: mapping RTL activity onto ${netlist}"
jobs_running=()
for test in sustained virus; do
  python3 tests/power/netlist_vcd.py --vcd "${build}/${test}_rtl.vcd" --scope ${scope} --netlist "${netlist}" \
    --output "${build}/${test}_netlist.vcd" --unmapped "${build}/${test}_unmapped.txt" \
    > "${build}/${test}_map.log" 2>&1 &
  jobs_running+=($!)
done
status=0
for job in "${jobs_running[@]}"; do
  wait "${job}" || status=1
done
for test in sustained virus; do
  sed "s/^netlist_vcd: /power: ${test}: /" "${build}/${test}_map.log"
done
[ ${status} -eq 0 ] || { echo "power: FAIL, mapping"; exit 1; }

# Power of both runs at the typical corner
echo "power: annotating both runs in sta"
jobs_running=()
for test in sustained virus; do
  POWER_NETLIST=${netlist} POWER_SDC=${results}/${stage}.sdc POWER_SPEF=${spef} \
    POWER_SCOPE=${scope//./\/} POWER_VCD=${build}/${test}_netlist.vcd POWER_REPORT=${build}/${test}_power.rpt \
    sta -no_init -no_splash -threads 2 -exit tests/power/power.tcl > "${build}/${test}_sta.log" 2>&1 &
  jobs_running+=($!)
done
status=0
for job in "${jobs_running[@]}"; do
  wait "${job}" || status=1
done
for test in sustained virus; do
  grep "^power: " "${build}/${test}_sta.log" | sed "s/^power: /power: ${test}: /"
  grep -q "^POWER RESULT" "${build}/${test}_sta.log" || status=1
done
[ ${status} -eq 0 ] || { echo "power: FAIL, sta (see ${build}/*_sta.log)"; exit 1; }

# Judge the figures
python3 - "${build}" "${ratio_floor}" "${annotated_floor}" "$((SECONDS - start))" <<'EOF'
import sys

build, ratio_floor, annotated_floor, seconds = sys.argv[1], float(sys.argv[2]), float(sys.argv[3]), sys.argv[4]
figures = {}
for test in ("sustained", "virus"):
    for line in open(f"{build}/{test}_sta.log"):
        if line.startswith("POWER RESULT"):
            cells, macros, total, outputs, annotated = line.split()[2:]
            figures[test] = (float(cells), float(macros), int(outputs), int(annotated))

print("power: run        cells mW  macros mW  register outputs from the dump")
verdict = "PASS"
for test, (cells, macros, outputs, annotated) in figures.items():
    share = 100.0 * annotated / outputs if outputs else 0.0
    print(f"power: {test:<10} {cells:9.3f} {macros:10.3f}  {annotated} of {outputs} ({share:.2f}%)")
    if share < annotated_floor:
        print(f"power: {test}: annotated share below the floor of {annotated_floor:g}%")
        verdict = "FAIL"

ratio = figures["virus"][0] / figures["sustained"][0]
print(f"power: virus to sustained cell power ratio {ratio:.3f} (floor {ratio_floor:g})")
if ratio < ratio_floor:
    print("power: the ratio is below the floor")
    verdict = "FAIL"
print(f"power: {verdict} in {seconds} s")
sys.exit(verdict != "PASS")
EOF
