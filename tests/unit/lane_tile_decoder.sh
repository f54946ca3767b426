#!/bin/sh
# Tile decoder unit test: tile FIFO, decoder and window banks
set -e

root=$(cd "$(dirname "$0")/../.." && pwd)
out=$root/build/unit_front/lane_tile_decoder
rtl=$root/rtl
seed=${SEED:-1}
mkdir -p "$out"
cd "$out"

echo "== generating vectors from the reference model (seed $seed)"
python3 "$root/tests/unit/lane_tile_decoder_vectors.py" --out vectors --seed "$seed"

echo "== building lane_tile_decoder_tb"
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4 --Mdir obj \
  --top-module lane_tile_decoder_tb -o lane_tile_decoder_tb \
  "$rtl/lane_tile_fifo.sv" "$rtl/lane_tile_decoder.sv" "$rtl/lane_window_banks.sv" \
  "$rtl/fme_sram_64x256.sv" "$rtl/fme_clock_gate.sv" \
  "$root/sim/fakeram7_64x256.v" "$root/sim/ICGx1_ASAP7_75t_R.v" \
  "$root/tests/unit/lane_tile_decoder_tb.sv" > build.log 2>&1

echo "== running lane_tile_decoder_tb"
./obj/lane_tile_decoder_tb | tee sim.log | grep -v "^- "
grep -q "^PASS" sim.log
