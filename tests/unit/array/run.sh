#!/bin/sh
# Rotation array unit test; generate_vectors.py refreshes the vectors
set -e
cd "$(dirname "$0")"
root=../../..
build=$root/build/array/sim

rtl="$root/rtl/mmse_pkg.sv $root/rtl/mmse_clock_gate.sv $root/tests/models/ICGx1_ASAP7_75t_R.v
  $root/rtl/mmse_prefix_adder.sv $root/rtl/mmse_cordic_diag.sv $root/rtl/mmse_cordic_offdiag.sv $root/rtl/mmse_reciprocal.sv
  $root/rtl/mmse_rotation_array.sv"

echo "linting the array"
verilator --lint-only -Wall --quiet-stats -I$root/rtl --top-module mmse_rotation_array lint.vlt $rtl

echo "building testbench"
mkdir -p $build
verilator --binary --timing --assert --timescale 1ns/1ps -j 4 -Wno-INITIALDLY \
  -I$root/rtl --top-module tb_rotation_array -Mdir $build -o tb \
  lint.vlt $rtl tb_rotation_array.sv >$build/build.log 2>&1 || { cat $build/build.log; exit 1; }

echo "running testbench"
$build/tb
