#!/bin/sh
# Lane BIST unit test, clean and with one stuck bit in a window bank or a source buffer
set -e

root=$(cd "$(dirname "$0")/../.." && pwd)
out=$root/build/unit_front/lane_bist
rtl=$root/rtl
mkdir -p "$out"
cd "$out"

echo "== building lane_bist_tb"
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4 --Mdir obj \
  --top-module lane_bist_tb -o lane_bist_tb \
  "$rtl/lane_bist.sv" "$rtl/lane_window_banks.sv" "$rtl/fme_sram_64x256.sv" "$rtl/fme_sram_128x64.sv" \
  "$root/sim/fakeram7_64x256.v" "$root/sim/fakeram7_128x64.v" \
  "$root/tests/unit/lane_bist_tb.sv" > build.log 2>&1

status=0
for case in "none 000000" \
            "lane_bist_tb.u_banks.g_bank[2].u_sram.u_ram 000100" \
            "lane_bist_tb.g_source[1].u_sram.u_ram 100000"; do
  set -- $case
  echo "== running lane_bist_tb with a stuck bit in $1"
  ./obj/lane_bist_tb "+sram_stuck=$1" "+expect_fail=$2" | tee "sim_$2.log" | grep -v "^- "
  grep -q "^PASS" "sim_$2.log" || status=1
done
exit $status
