#!/bin/sh
# Build and run the control path testbench for LANES = 1, 2 and 3.
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
here=$root/tests/unit/control
build=$root/build/ctrl/unit

for lanes in ${LANES_LIST:-2 1 3}; do
  echo "building for LANES = $lanes"
  rm -rf "$build/lanes$lanes"
  mkdir -p "$build"
  verilator --binary --timing -j 4 -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" --top-module tb_control \
    -Wno-fatal -Wno-lint -Wno-style -Wno-LATCH -Wno-MULTIDRIVEN \
    +define+MMSE_LANES=$lanes \
    -Mdir "$build/lanes$lanes" \
    "$root/rtl/mmse_pkg.sv" \
    "$root/rtl/mmse_clock_gate.sv" \
    "$root/rtl/mmse_sram_factor_256x128.sv" \
    "$root/rtl/mmse_sram_factor_256x64.sv" \
    "$root/rtl/mmse_sram_factor_256x32.sv" \
    "$root/rtl/mmse_sram_regfile.sv" \
    "$root/rtl/mmse_pingpong.sv" \
    "$root/rtl/mmse_input_ring.sv" \
    "$root/rtl/mmse_factor_store.sv" \
    "$root/rtl/mmse_stream_in.sv" \
    "$root/rtl/mmse_stream_out.sv" \
    "$root/rtl/mmse_sequencer.sv" \
    "$root/rtl/models/fakeregfile_64x64.v" \
    "$root/tests/models/ICGx1_ASAP7_75t_R.v" \
    "$root/rtl/models/fakeram_256x128.v" \
    "$root/rtl/models/fakeram_256x64.v" \
    "$root/rtl/models/fakeram7_256x32.v" \
    "$here/array_model.sv" \
    "$here/subst_model.sv" \
    "$here/tb_control.sv" > "$build/build_lanes$lanes.txt" 2>&1 || { cat "$build/build_lanes$lanes.txt"; exit 1; }
  echo "running for LANES = $lanes"
  "$build/lanes$lanes/Vtb_control" | tee "$build/run_lanes$lanes.txt"
  grep -q '^PASS' "$build/run_lanes$lanes.txt"
done
echo "control tests passed"
