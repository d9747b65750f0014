#!/bin/bash
# CMAC lane equivalence, 92f0348 against its parent

set -uo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
build=$root/build/equiv/cmac_lane
lane=$root/rtl/mmse_cmac_lane.sv
export REPO_ROOT=$root

# Check the lane is the commit's
echo "cmac_lane: checking rtl/mmse_cmac_lane.sv against 92f0348"
if ! git -C "$root" diff --quiet 92f0348 HEAD -- rtl/mmse_cmac_lane.sv ||
   ! git -C "$root" diff --quiet HEAD -- rtl/mmse_cmac_lane.sv; then
  echo "cmac_lane: rtl/mmse_cmac_lane.sv differs from 92f0348, stopping"
  exit 1
fi

rm -rf "$build"
mkdir -p "$build/gen/limit" "$build/gen/mask"
cd "$build"

# Rename the parent's lane
echo "cmac_lane: writing the parent lane and the mutants to $build/gen"
git -C "$root" show 92f0348~1:rtl/mmse_cmac_lane.sv > gen/parent.sv
sed 's/^module mmse_cmac_lane (/module mmse_cmac_lane_old (/' gen/parent.sv > gen/mmse_cmac_lane_old.sv

# Change one constant, then one comparison
sed "s/assign limit0 = round_total0\[32\] ? 16'h8000 : 16'h7fff;/assign limit0 = round_total0[32] ? 16'h8000 : 16'h7ffe;/" \
  "$lane" > gen/limit/mmse_cmac_lane.sv
sed "s/mask\[position\] = 5'(position) >= shift;/mask[position] = 5'(position) > shift;/" \
  "$lane" > gen/mask/mmse_cmac_lane.sv

# Check each copy differs in one line only
check_lines() {
  local changed
  changed=$(diff "$1" "$2" | grep -c '^[<>]')
  if [ "$changed" != 2 ]; then
    echo "cmac_lane: $2 changes $changed lines, expected one"
    exit 1
  fi
}
check_lines gen/parent.sv gen/mmse_cmac_lane_old.sv
check_lines "$lane" gen/limit/mmse_cmac_lane.sv
check_lines "$lane" gen/mask/mmse_cmac_lane.sv
diff "$lane" gen/limit/mmse_cmac_lane.sv | sed 's/^/cmac_lane:   limit mutant /'
diff "$lane" gen/mask/mmse_cmac_lane.sv | sed 's/^/cmac_lane:   mask mutant /'

# Expected verdicts
# The new sum_round and round_sign_mask registers have no reset. The lanes
# agree from an idle start in functional mode, or in any mode once both
# stages hold what they would have loaded. The reading and scan tasks must
# fail, showing the limits of those conditions.
declare -A expect=(
  [idle]=PASS [loaded]=PASS
  [mutant_limit]=FAIL [mutant_mask]=FAIL [mutant_mask_outputs]=FAIL
  [reading_reset]=FAIL [reading_late]=FAIL [idle_scan]=FAIL
)
tasks="idle loaded mutant_limit mutant_mask mutant_mask_outputs reading_reset reading_late idle_scan"

# Run the SymbiYosys tasks
echo "cmac_lane: sby on $tasks (3 at a time)"
start=$(date +%s)
sby -f -j 3 --prefix lane_equiv "$here/lane_equiv.sby" $tasks 2>&1 | tee sby.log |
  grep --line-buffered -E '\] DONE' | sed -u 's/^SBY *[0-9:]* */cmac_lane:   /'
echo "cmac_lane: sby done in $(( $(date +%s) - start )) s"

# Run the enable model, proof and mutant side by side
echo "cmac_lane: enable model, proof and limit mutant"
"$here/enable_model.sh" "$lane" idle > enable_idle.log 2>&1 &
idle_pid=$!
"$here/enable_model.sh" gen/limit/mmse_cmac_lane.sv mutant_limit > enable_mutant_limit.log 2>&1 &
mutant_pid=$!
wait $idle_pid
enable_idle=$?
wait $mutant_pid
enable_mutant=$?
grep -hE "s, exit|SUCCESS|FAIL" enable_idle.log enable_mutant_limit.log | sed 's/^/cmac_lane:   /'

# Report each verdict against the expected one
echo "cmac_lane: summary"
bad=0
for task in $tasks; do
  got=$(cut -d' ' -f1 "lane_equiv_$task/status" 2>/dev/null || echo ERROR)
  seconds=$(grep -o 'Elapsed clock time.*(\([0-9]*\))' "lane_equiv_$task/logfile.txt" 2>/dev/null |
    sed 's/.*(\([0-9]*\))/\1/')
  failed=$(grep -o 'failed assertion.*' "lane_equiv_$task/logfile.txt" 2>/dev/null | head -1 |
    sed 's/.*lane_miter.sv:\([0-9]*\).* step \([0-9]*\)/line \1, step \2/')
  mark=ok
  [ "$got" = "${expect[$task]}" ] || { mark=UNEXPECTED; bad=1; }
  printf 'cmac_lane:   %-20s sby   %-5s expected %-5s %5s s  %-10s %s\n' \
    "$task" "$got" "${expect[$task]}" "$seconds" "$mark" "$failed"
done

# A mutant's exit counts as a failure only with a model in the sat log
for run in "idle:$enable_idle:PASS" "mutant_limit:$enable_mutant:FAIL"; do
  IFS=: read -r task code want <<< "$run"
  log=enable_$task/sat.log
  got=ERROR
  if [ "$code" = 0 ] && grep -q "SUCCESS" "$log" 2>/dev/null; then
    got=PASS
  elif [ "$code" != 0 ] && grep -q "model found.*FAIL" "$log" 2>/dev/null; then
    got=FAIL
  fi
  seconds=$(grep -o '[0-9]* s, exit' "enable_$task.log" | cut -d' ' -f1)
  mark=ok
  [ "$got" = "$want" ] || { mark=UNEXPECTED; bad=1; }
  printf 'cmac_lane:   %-20s sat   %-5s expected %-5s %5s s  %s\n' \
    "$task" "$got" "$want" "$seconds" "$mark"
done

if [ $bad = 0 ]; then
  echo "cmac_lane: all verdicts as expected"
else
  echo "cmac_lane: some verdicts unexpected"
fi
exit $bad
