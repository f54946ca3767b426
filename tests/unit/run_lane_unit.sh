#!/bin/sh
# Lane refinement unit test and lane smoke test
set -e

root=$(cd "$(dirname "$0")/../.." && pwd)
out=$root/build/unit_lane
rtl=$root/rtl
mkdir -p "$out"
cd "$out"

echo "== generating vectors from the reference model"
python3 "$root/tests/unit/lane_refine_vectors.py" --out vectors --cases 12
python3 "$root/tests/unit/lane_smoke_vectors.py" --out smoke --blocks 40

echo "== building lane_refine_tb"
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4 --Mdir obj_refine \
  --top-module lane_refine_tb -o lane_refine_tb \
  "$rtl/lane_interp.sv" "$rtl/lane_satd.sv" "$rtl/lane_cost_select.sv" "$rtl/fme_clock_gate.sv" \
  "$root/sim/ICGx1_ASAP7_75t_R.v" "$root/tests/unit/lane_refine_tb.sv" > build_refine.log

echo "== running lane_refine_tb"
./obj_refine/lane_refine_tb | tee refine.log | grep -v "^- "

echo "== building fme_lane_smoke_tb"
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4 --Mdir obj_smoke \
  --top-module fme_lane_smoke_tb -o fme_lane_smoke_tb \
  "$rtl"/fme_lane.sv "$rtl"/lane_*.sv "$rtl"/fme_sram_64x256.sv "$rtl"/fme_sram_128x64.sv \
  "$rtl/fme_clock_gate.sv" "$root"/sim/*.v "$root/tests/unit/fme_lane_smoke_tb.sv" > build_smoke.log

for args in "" "+result_credit_delay=1500" "+feed_gap=40" "+tile_gap=3"; do
  echo "== running fme_lane_smoke_tb $args"
  ./obj_smoke/fme_lane_smoke_tb $args | tee "smoke$args.log" | grep -E "ERROR|PASS|FAIL|FIGURE|between|BIST"
done

grep -q "^PASS" refine.log
for log in smoke*.log; do
  grep -q "^PASS" "$log"
done
echo "lane unit tests passed"
