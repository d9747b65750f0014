#!/bin/sh
# Exhaustive check of the CORDIC gain corrector (mmse_pkg::gain_correct), then
# the same check on a copy of the package whose carry tree skips every other
# level, which must fail
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
here=$root/tests/unit/corrector
build=$root/build/unit/corrector
rm -rf "$build"
mkdir -p "$build"

run() {
  name=$1
  package=$2
  verilator --binary -j 4 --top-module tb_gain_correct -Wno-fatal -Mdir "$build/$name" \
    "$package" "$here/tb_gain_correct.sv" > "$build/build_$name.txt" 2>&1 || { cat "$build/build_$name.txt"; exit 1; }
  "$build/$name/Vtb_gain_correct" > "$build/run_$name.txt" 2>&1 || true
  cat "$build/run_$name.txt"
}

run good "$root/rtl/mmse_pkg.sv"
grep -qx PASS "$build/run_good.txt" || { echo "corrector check failed"; exit 1; }

sed 's/distance = distance \* 2/distance = distance * 4/' "$root/rtl/mmse_pkg.sv" > "$build/mmse_pkg_bad.sv"
cmp -s "$root/rtl/mmse_pkg.sv" "$build/mmse_pkg_bad.sv" && { echo "corrector check: the bad copy is unchanged"; exit 1; }
run bad "$build/mmse_pkg_bad.sv"
grep -qx FAIL "$build/run_bad.txt" || { echo "corrector check passed a carry tree without every other level"; exit 1; }
echo "corrector check passed, and failed on the bad carry tree"
