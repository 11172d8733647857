#!/bin/sh
# Build and run the tile encoder unit testbench: [LANES=8] run.sh [SEED]
set -eu

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
lanes=${LANES:-4}
if [ "$lanes" = 4 ]; then
  build=${BUILD_DIR:-$root/build/unit_encoder}
else
  build=${BUILD_DIR:-$root/build/unit_encoder_lanes$lanes}
fi
seed=${1:-1}

mkdir -p "$build"
python3 "$here/make_vectors.py" --seed "$seed" --cases "$root/tests/cases" --out "$build/vectors_$seed.hex"

verilator --binary --timing --assert -Wall -Wno-fatal --build-jobs 4 \
  --top-module tb_tile_encoder -GLANES="$lanes" --Mdir "$build/obj" -o tb_tile_encoder \
  "$root"/rtl/slice/enc_*.sv \
  "$root/rtl/slice/tile_packer.sv" "$root/rtl/slice/tile_encoder.sv" \
  "$here/tb_tile_encoder.sv" > "$build/verilator.log"

"$build/obj/tb_tile_encoder" +vectors="$build/vectors_$seed.hex" +seed="$seed" \
  | tee "$build/sim_$seed.log"
grep -q " 0 errors: PASS" "$build/sim_$seed.log"
