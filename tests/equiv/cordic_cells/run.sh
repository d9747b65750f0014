#!/bin/bash
# CORDIC cell equivalence, be2d4a9 against its parent

set -uo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
build=$root/build/equiv/cordic_cells
rtl=$root/rtl

# Check the cells and the package are the commit's
echo "cordic_cells: checking the cells and mmse_pkg.sv against be2d4a9"
for file in rtl/mmse_cordic_diag.sv rtl/mmse_cordic_offdiag.sv rtl/mmse_pkg.sv; do
  if ! git -C "$root" diff --quiet be2d4a9 HEAD -- "$file" ||
     ! git -C "$root" diff --quiet HEAD -- "$file"; then
    echo "cordic_cells: $file differs from be2d4a9, stopping"
    exit 1
  fi
done

rm -rf "$build"
mkdir -p "$build/gen"
cd "$build"

# Rename the parent's cells
# The parent's cells read the current package, which be2d4a9 only extended.
echo "cordic_cells: writing the parent cells and the broken copies to $build/gen"
for cell in mmse_cordic_diag mmse_cordic_offdiag; do
  git -C "$root" show "be2d4a9~1:rtl/$cell.sv" > "gen/${cell}_parent.sv"
  sed "s/^module $cell\$/module ${cell}_old/" "gen/${cell}_parent.sv" > "gen/${cell}_old.sv"
done

# Break the corrector's rounding, then the diagonal sign test
sed "s/row\[0\] = (doubled << 15) | PRODUCT'(16'h7fff);/row[0] = (doubled << 15) | PRODUCT'(16'h7ffe);/" \
  "$rtl/mmse_pkg.sv" > gen/mmse_pkg_round.sv
sed 's/(\$signed(held\[WIDTH-1:0\]) <= \$signed(magnitude\[WIDTH-1:0\]))/($signed(held[WIDTH-1:0]) < $signed(magnitude[WIDTH-1:0]))/' \
  "$rtl/mmse_cordic_diag.sv" > gen/mmse_cordic_diag_sign.sv

# Check each copy differs in one line only
check_lines() {
  local changed
  changed=$(diff "$1" "$2" | grep -c '^[<>]')
  if [ "$changed" != 2 ]; then
    echo "cordic_cells: $2 changes $changed lines, expected one"
    exit 1
  fi
}
check_lines gen/mmse_cordic_diag_parent.sv gen/mmse_cordic_diag_old.sv
check_lines gen/mmse_cordic_offdiag_parent.sv gen/mmse_cordic_offdiag_old.sv
check_lines "$rtl/mmse_pkg.sv" gen/mmse_pkg_round.sv
check_lines "$rtl/mmse_cordic_diag.sv" gen/mmse_cordic_diag_sign.sv
diff "$rtl/mmse_pkg.sv" gen/mmse_pkg_round.sv | sed 's/^/cordic_cells:   rounding copy /'
diff "$rtl/mmse_cordic_diag.sv" gen/mmse_cordic_diag_sign.sv | sed 's/^/cordic_cells:   sign test copy /'

# Equivalence of two tops with equiv_make, equiv_simple and equiv_induct
# usage: prove NAME GOLD GATE PACKAGE DIAGONAL [extra sources]
prove() {
  local name=$1 gold=$2 gate=$3 package=$4 diagonal=$5
  shift 5
  cat > "$name.ys" <<YS
read_slang --top $gold --top $gate \
  $package $rtl/mmse_clock_gate.sv $here/formal_clock_gate.v $rtl/mmse_prefix_adder.sv \
  $diagonal $rtl/mmse_cordic_offdiag.sv \
  $build/gen/mmse_cordic_diag_old.sv $build/gen/mmse_cordic_offdiag_old.sv $*
select -assert-mod-count 2 $gold $gate
setattr -mod -unset top
proc
flatten
opt_clean
stat
equiv_make $gold $gate equiv
hierarchy -top equiv
equiv_simple -seq 2
equiv_status
equiv_induct -seq 2
equiv_status -assert
YS
  echo "cordic_cells: $name started, $gold against $gate"
  local start
  start=$(date +%s)
  yosys -q -l "$name.log" -s "$name.ys" > /dev/null 2>&1
  echo "$?" > "$name.exit"
  echo "$(( $(date +%s) - start ))" > "$name.seconds"
  echo "cordic_cells: $name finished in $(cat "$name.seconds") s, exit $(cat "$name.exit")"
}

# Both pre-rotation steps high at step 2, from any state and inputs at step 1
# usage: exclusive COLUMN
# The cells and the reciprocal are black boxes. The two single-signal
# queries must find a model, so that no model for the pair means something.
exclusive() {
  local column=$1 start
  start=$(date +%s)
  yosys -q -l "exclusive_$column.log" -p "
    read_slang --top mmse_rotation_array $rtl/mmse_pkg.sv $rtl/mmse_clock_gate.sv $here/formal_clock_gate.v \
      $rtl/mmse_prefix_adder.sv $rtl/mmse_cordic_diag.sv $rtl/mmse_cordic_offdiag.sv \
      $rtl/mmse_reciprocal.sv $rtl/mmse_rotation_array.sv
    blackbox mmse_cordic_diag mmse_cordic_offdiag mmse_reciprocal
    hierarchy -top mmse_rotation_array
    proc; flatten; chformal -remove; delete t:\$print; memory_map; opt_clean
    select -assert-count 1 w:column[$column].prerotate_sum
    select -assert-count 1 w:column[$column].prerotate_apply
    sat -seq 2 -set-at 2 column[$column].prerotate_sum 1 -set-at 2 column[$column].prerotate_apply 1 -show-regs
    sat -seq 2 -set-at 2 column[$column].prerotate_sum 1 -show column[$column].prerotate_sum
    sat -seq 2 -set-at 2 column[$column].prerotate_apply 1 -show column[$column].prerotate_apply
  " > /dev/null 2>&1
  echo "$?" > "exclusive_$column.exit"
  echo "$(( $(date +%s) - start ))" > "exclusive_$column.seconds"
  grep -o "no model found\|model found" "exclusive_$column.log" | paste -sd, > "exclusive_$column.answers"
  echo "cordic_cells: exclusive column $column: pair, sum alone, apply alone: $(cat "exclusive_$column.answers")"
}

# Run three chains side by side, the two long off-diagonal runs on their own
echo "cordic_cells: three chains: offdiagonal; offdiagonal_round; diagonal, diagonal_sign and the exclusivity check"
start=$(date +%s)
prove offdiagonal mmse_cordic_offdiag_old mmse_cordic_offdiag "$rtl/mmse_pkg.sv" "$rtl/mmse_cordic_diag.sv" &
offdiagonal_pid=$!
prove offdiagonal_round mmse_cordic_offdiag_old mmse_cordic_offdiag gen/mmse_pkg_round.sv "$rtl/mmse_cordic_diag.sv" &
round_pid=$!
(
  prove diagonal diagonal_gold diagonal_gate "$rtl/mmse_pkg.sv" "$rtl/mmse_cordic_diag.sv" "$here/diagonal_wrapper.sv"
  prove diagonal_sign diagonal_gold diagonal_gate "$rtl/mmse_pkg.sv" gen/mmse_cordic_diag_sign.sv "$here/diagonal_wrapper.sv"
  echo "cordic_cells: exclusivity check started"
  for column in 0 1 2 3; do
    exclusive $column
  done
) &
diagonal_pid=$!
wait $offdiagonal_pid $round_pid $diagonal_pid
echo "cordic_cells: all runs done in $(( $(date +%s) - start )) s"

# Report each verdict against the expected one
echo "cordic_cells: summary"
bad=0
verdict() {
  local name=$1 got=$2 want=$3 seconds=$4 detail=$5 mark=ok
  [ "$got" = "$want" ] || { mark=UNEXPECTED; bad=1; }
  printf 'cordic_cells:   %-20s %-5s expected %-5s %5s s  %-10s %s\n' \
    "$name" "$got" "$want" "$seconds" "$mark" "$detail"
}

# A broken copy counts as failing only on unproven $equiv cells, not on any other error
for run in offdiagonal:PASS diagonal:PASS offdiagonal_round:FAIL diagonal_sign:FAIL; do
  IFS=: read -r name want <<< "$run"
  got=ERROR
  if [ "$(cat "$name.exit" 2>/dev/null)" = 0 ] && grep -q "Equivalence successfully proven" "$name.log"; then
    got=PASS
  elif grep -q "ERROR: Found [0-9]* unproven \$equiv cells in 'equiv_status -assert'" "$name.log" 2>/dev/null; then
    got=FAIL
  fi
  detail=$(grep -o "Of those cells .*" "$name.log" 2>/dev/null | tail -1)
  verdict "$name" "$got" "$want" "$(cat "$name.seconds" 2>/dev/null)" "$detail"
done

# Exclusivity in each column
for column in 0 1 2 3; do
  got=ERROR
  if [ "$(cat "exclusive_$column.exit" 2>/dev/null)" = 0 ] &&
     [ "$(cat "exclusive_$column.answers" 2>/dev/null)" = "no model found,model found,model found" ]; then
    got=PASS
  fi
  verdict "exclusive_$column" "$got" PASS "$(cat "exclusive_$column.seconds" 2>/dev/null)" \
    "pair unreachable, each alone reachable"
done

if [ $bad = 0 ]; then
  echo "cordic_cells: all verdicts as expected"
else
  echo "cordic_cells: some verdicts unexpected"
fi
exit $bad
