#!/bin/bash
# Lane miter with clock gates as enables

set -euo pipefail

# usage: enable_model.sh LANE_SOURCE NAME
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
lane=$(realpath "$1")
name=$2
build=$root/build/equiv/cmac_lane/enable_$name
old_lane=$root/build/equiv/cmac_lane/gen/mmse_cmac_lane_old.sv

rm -rf "$build"
mkdir -p "$build"
cp "$lane" "$build/mmse_cmac_lane.sv"

# Build the flat miter
echo "enable_model $name: building the miter"
(cd "$build" && yosys -q -l build.log -p "
  read_slang -D FROM_IDLE $root/rtl/mmse_pkg.sv $root/rtl/mmse_clock_gate.sv \
    $root/tests/models/ICGx1_ASAP7_75t_R.v $old_lane \
    mmse_cmac_lane.sv $here/lane_miter.sv \
    --top mmse_cmac_lane_miter --blackboxed-module init_state
  read_verilog -formal -overwrite $here/init_state.v
  prep -top mmse_cmac_lane_miter
  script $here/share_multipliers.ys
  write_rtlil miter.il")

# Turn each clock gate into its flops' enable
echo "enable_model $name: moving the clock gates to flop enables"
python3 "$here/gates_to_enables.py" "$build/miter.il" "$build/miter_enable.il"

# Prove the FROM_IDLE assertions by temporal induction
echo "enable_model $name: running sat -tempinduct"
start=$(date +%s)
status=0
(cd "$build" && yosys -q -l sat.log -p "
  read_rtlil miter_enable.il
  check -assert
  chformal -lower
  sat -tempinduct -prove-asserts -set-assumes -maxsteps 8 -verify -show outputs_equal,shared_equal,sum_loaded_ok,round_loaded_ok -dump_vcd trace.vcd") \
  > /dev/null 2>&1 || status=$?
grep -E "Base case|Induction step|SUCCESS|FAIL|^ +[0-9]+ .(outputs_equal|shared_equal) " "$build/sat.log" \
  | sed -E "s/ +/ /g; s/^/enable_model $name:   /" || true
echo "enable_model $name: $(( $(date +%s) - start )) s, exit $status"
exit $status
