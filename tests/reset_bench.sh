#!/usr/bin/env bash
# Reset runs of the testbench
set -euo pipefail

bench=$(realpath "${1:?usage: reset_bench.sh TB_BINARY good|bad [BAD_DIR]}")
mode=${2:?usage: reset_bench.sh TB_BINARY good|bad [BAD_DIR]}
log_dir=$(dirname "$bench")/../logs
mkdir -p "$log_dir"
log_dir=$(realpath "$log_dir")
seeds="1 2 3 4"
power_seeds="1 2 3 4 5 6 7 8"

# Run one case and demand a pass from the bench and from the monitor
good() {
  local name=$1 log=$log_dir/$1$2.log
  shift 2
  echo "reset bench: $name${*:+ $*}"
  "$bench" +test="$name" "$@" > "$log" 2>&1 || true
  if ! grep -qx "BENCH PASS" "$log" || ! grep -qx "RESET MONITOR PASS" "$log" || grep -q "FAIL" "$log"; then
    grep -m 3 "FAIL" "$log" || tail -3 "$log"
    echo "reset bench: $name $* failed, see $log"
    exit 1
  fi
}

# Run one case that must fail, and fail only on the message given
bad() {
  local name=$1 message=$3 log=$log_dir/bad_$1$2.log
  shift 3
  echo "reset bench: $name${*:+ $*} must fail on '$message'"
  "$bench" +test="$name" "$@" > "$log" 2>&1 || true
  if grep -qx "BENCH PASS" "$log" && ! grep -q "RESET MONITOR FAIL" "$log"; then
    echo "reset bench: $name passed, see $log"
    exit 1
  fi
  if ! grep -E "FAIL|%Error" "$log" | head -1 | grep -qF "$message"; then
    grep -m 1 -E "FAIL|%Error" "$log" || tail -3 "$log"
    echo "reset bench: $name did not fail on '$message', see $log"
    exit 1
  fi
  grep -m 1 -E "FAIL|%Error" "$log"
}

case $mode in
  good|bad) ;;
  *) echo "reset bench: mode must be good or bad, not $mode"; exit 1 ;;
esac

if [ "$mode" = good ]; then
  for name in core_reset fabric_reset reset_backpressure reset_first; do
    good "$name" ""
  done
  good both_resets "" +verilator+rand+reset+2
  good reset_transfer "" +cover_config +cover_status
  for name in reset_cold_together reset_cold_core reset_cold_fabric; do
    for seed in $seeds; do
      good "$name" "_seed$seed" +verilator+rand+reset+2 +verilator+seed+"$seed"
    done
  done
  for name in reset_power_together reset_power_core reset_power_fabric; do
    for seed in $power_seeds; do
      good "$name" "_seed$seed" +verilator+rand+reset+2 +verilator+seed+"$seed"
    done
  done
  echo "reset bench: every run passed"
  exit 0
fi

# Forced faults and missing coverage on good cases
bad reset_first _hreadyout_slow "hreadyout stays high after fabric_rst_n falls" +mutant=hreadyout_slow
bad reset_first _hreadyout_early "hreadyout is high in the fabric reset" +mutant=hreadyout_early
bad reset_first _ready_slow "s_axis_tready stays high after core_rst_n falls" +mutant=ready_slow
bad reset_first _valid_slow "m_axis_tvalid stays high after core_rst_n falls" +mutant=valid_slow
bad reset_first _early_open "before the sweep can have ended" +mutant=early_open
bad reset_first _cover "miss cycles of the status transfer" +cover_status
bad reset_first _stuck_column "Assertion failed" +mutant=stuck_column

# Wrong expectations and a reset below the minimum, from the bad cases
cd "${3:?usage: reset_bench.sh TB_BINARY bad BAD_DIR}"
test -s tests/cases/bad_runs.txt || { echo "reset bench: no bad cases in $PWD/tests/cases"; exit 1; }
while read -r name message; do
  bad "$name" "" "$message"
done < tests/cases/bad_runs.txt
echo "reset bench: every bad run failed as it must"
