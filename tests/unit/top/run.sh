#!/bin/sh
# Top-level unit test: build with Verilator and run
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
build="$root/build/unit_top"
model="$build/model"
mkdir -p "$build"

echo "unit_top: compiling"
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
  --top-module tb_aloft_fme -Mdir "$build/obj" -o tb_aloft_fme \
  "$root/tests/unit/top/tb_aloft_fme.sv" \
  "$root"/rtl/aloft_fme.sv "$root"/rtl/fme_*.sv \
  "$model/fme_lane.sv" "$model/ICGx1_ASAP7_75t_R.sv" > "$build/compile.log" 2>&1 \
  || { tail -40 "$build/compile.log"; exit 1; }

echo "unit_top: running"
"$build/obj/tb_aloft_fme" | tee "$build/run.log"
grep -q "tb_aloft_fme: PASS" "$build/run.log"
