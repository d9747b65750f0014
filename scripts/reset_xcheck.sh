#!/usr/bin/env bash
# Four-state reset check of a placed or routed database
set -euo pipefail

odb=${1:?usage: reset_xcheck.sh DATABASE [WORK_DIR]}
work=${2:-build/xcheck}
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell
mkdir -p "$work"

# Write the netlist, tracing the chains on the way
echo "reset check: writing the netlist of $odb"
SCAN_ODB=$odb SCAN_DIR=$work openroad -no_splash -threads 4 -exit scripts/scan_chains.tcl > "$work/netlist.log" 2>&1 \
  || { tail -5 "$work/netlist.log"; echo "RESET CHECK FAIL: netlist"; exit 1; }

# Make run-time copies of the kit's cell models for the LVT and SLVT flavours
for flavour in L SL; do
  for file in "$cells"/asap7sc7p5t_*_RVT_TT_*.v; do
    sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_${flavour}/g" -e "s/\baltos_/altos_${flavour}_/g" -e "s/_udp_def_altos_/_udp_def_altos_${flavour}_/g" "$file" \
      > "$work/$(basename "$file" .v)_${flavour}.v"
  done
done

# Build and run in Icarus, which keeps unknown values
echo "reset check: building the simulation"
iverilog -g2012 -o "$work/xcheck.vvp" -s reset_xcheck_tb tests/reset_xcheck_tb.v "$work/netlist.v" \
  rtl/models/fakeram_256x128.v rtl/models/fakeram_256x64.v rtl/models/fakeram7_256x32.v rtl/models/fakeregfile_64x64.v \
  "$cells"/asap7sc7p5t_*_RVT_TT_*.v "$work"/asap7sc7p5t_*_L.v "$work"/asap7sc7p5t_*_SL.v > "$work/build.log" 2>&1 \
  || { grep -v "sorry: ifnone" "$work/build.log" | tail -5; echo "RESET CHECK FAIL: build"; exit 1; }
echo "reset check: simulating"
vvp -n "$work/xcheck.vvp" | tee "$work/xcheck.log"
grep -qx "XCHECK PASS" "$work/xcheck.log" || { echo "RESET CHECK FAIL"; exit 1; }
echo "RESET CHECK PASS"
