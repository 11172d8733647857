#!/bin/sh
# Build and run the tile decoder unit testbench: run.sh [SEED]
set -eu

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
build=${BUILD_DIR:-$root/build/unit_decoder}
seed=${1:-1}

mkdir -p "$build"
python3 "$here/make_vectors.py" --seed "$seed" --out "$build/vectors_$seed.hex"

verilator --binary --timing --assert -Wall -Wno-fatal \
  --top-module tb_tile_decoder --Mdir "$build/obj" -o tb_tile_decoder \
  "$root/rtl/slice/tile_decoder.sv" "$here/tb_tile_decoder.sv" > "$build/verilator.log"

"$build/obj/tb_tile_decoder" +vectors="$build/vectors_$seed.hex" +seed="$seed" \
  | tee "$build/sim_$seed.log"
grep -q "0 errors: PASS" "$build/sim_$seed.log"
