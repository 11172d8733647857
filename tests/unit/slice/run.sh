#!/bin/sh
# Builds and runs the slice's unit testbench in Verilator; exits 1 unless it passes.
# LANES=8 builds the slice with eight encoder lanes.
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
lanes=${LANES:-4}
if [ "$lanes" = 4 ]; then
  build=${BUILD_DIR:-$root/build/unit_slice/sim}
else
  build=${BUILD_DIR:-$root/build/unit_slice_lanes$lanes/sim}
fi
mkdir -p "$build"
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -j 4 --top-module tb_codec_slice \
  +define+DEPTH_CODEC_ENCODER_LANES="$lanes" --Mdir "$build" -o tb_codec_slice \
  "$root"/rtl/common/*.sv "$root"/tb/macros/*.sv "$root"/tb/cells/*.sv \
  "$root"/tests/unit/slice/slice_tb_pkg.sv "$root"/rtl/slice/*.sv \
  "$root"/tests/unit/slice/tb_codec_slice.sv > "$build/build.log" 2>&1 || { tail -30 "$build/build.log"; exit 1; }
"$build/tb_codec_slice" +verilator+seed+${SEED:-1} +verilator+rand+reset+2 | tee "$build/run.log"
grep -v '^- ' "$build/run.log" | tail -1 | grep -q '^PASS$'
