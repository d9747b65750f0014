#!/usr/bin/env bash
# Scan flush of a placed or routed database
set -euo pipefail

odb=${1:?usage: scan_flush.sh DATABASE [WORK_DIR]}
work=${2:-build/scan}
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell
mkdir -p "$work"

# Trace the chains and write the netlist
echo "scan flush: tracing chains in $odb"
echo "$odb" > "$work/database.txt"
SCAN_ODB=$odb SCAN_DIR=$work openroad -no_splash -threads "${NUM_CORES:-4}" -exit scripts/scan_chains.tcl > "$work/trace.log" 2>&1 \
  || { tail -5 "$work/trace.log"; echo "SCAN FLUSH FAIL: chain trace"; exit 1; }
grep "^Scan chain" "$work/trace.log"

# Make run-time copies of the kit's cell models for the LVT and SLVT flavours
for flavour in L SL; do
  for file in "$cells"/asap7sc7p5t_*_RVT_TT_*.v; do
    sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_${flavour}/g" -e "s/\baltos_/altos_${flavour}_/g" -e "s/_udp_def_altos_/_udp_def_altos_${flavour}_/g" "$file" \
      > "$work/$(basename "$file" .v)_${flavour}.v"
  done
done

# Build and run the flush
echo "scan flush: building the simulation"
plusargs=$(awk '{printf "+length%d=%d +invert%d=%d ", $1, $2, $1, $3}' "$work/chains.txt")
iverilog -g2012 -o "$work/flush.vvp" -s scan_flush_tb tests/scan_flush_tb.v "$work/netlist.v" \
  rtl/models/fakeram_256x128.v rtl/models/fakeram_256x64.v rtl/models/fakeram7_256x32.v rtl/models/fakeregfile_64x64.v \
  "$cells"/asap7sc7p5t_*_RVT_TT_*.v "$work"/asap7sc7p5t_*_L.v "$work"/asap7sc7p5t_*_SL.v > "$work/build.log" 2>&1 \
  || { grep -v "sorry: ifnone" "$work/build.log" | tail -5; echo "SCAN FLUSH FAIL: build"; exit 1; }
echo "scan flush: simulating"
vvp -n "$work/flush.vvp" $plusargs | tee "$work/flush.log"
grep -qx "FLUSH PASS" "$work/flush.log" || { echo "SCAN FLUSH FAIL"; exit 1; }
echo "SCAN FLUSH PASS"
