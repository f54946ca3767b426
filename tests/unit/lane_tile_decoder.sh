#!/bin/sh
# Tile decoder unit test (Icarus)
set -e
ROOT=$(cd "$(dirname "$0")/../.." && pwd)
BUILD=$ROOT/build/unit_front/lane_tile_decoder
CELLS=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
SEED=${SEED:-1}
mkdir -p "$BUILD"

echo "Generating vectors (seed $SEED)"
python3 "$ROOT/tests/unit/lane_tile_decoder_vectors.py" --out "$BUILD/vectors" --seed "$SEED"

# The kit's cell model supplies the clock gate
echo "Compiling"
iverilog -g2012 -o "$BUILD/tb.vvp" -s lane_tile_decoder_tb \
  "$ROOT/tests/unit/lane_tile_decoder_tb.sv" \
  "$ROOT/rtl/lane_tile_fifo.sv" \
  "$ROOT/rtl/lane_tile_decoder.sv" \
  "$ROOT/rtl/lane_window_banks.sv" \
  "$ROOT/rtl/fme_sram_64x256.sv" \
  "$ROOT/rtl/fme_clock_gate.sv" \
  "$ROOT/sim/fakeram7_64x256.v" \
  -l "$CELLS" 2>&1 | grep -v "sorry: ifnone\|sorry: constant selects" || true

echo "Running"
cd "$BUILD"
vvp -n tb.vvp | tee sim.log
grep -q "^PASS" sim.log
