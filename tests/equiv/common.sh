# Shared steps of the equivalence proofs

# A run.sh sets label and build, then sources this file from its own folder.
# Every tool run is stopped after step_limit seconds, and a run stopped that
# way counts as undecided, never as a pass.
root=$(cd "$(dirname "${BASH_SOURCE[0]}")/../.." && pwd)
gates_to_enables=$root/tests/equiv/cmac_lane/gates_to_enables.py
clock_gate_model=$root/tests/models/ICGx1_ASAP7_75t_R.v
step_limit=${EQUIV_STEP_LIMIT:-900}
jobs_limit=${EQUIV_JOBS:-3}
bad=0
undecided=""

say() {
  echo "$label: $*"
}

# Wait until fewer than jobs_limit runs are in the background
wait_for_slot() {
  while [ "$(jobs -rp | wc -l)" -ge "$jobs_limit" ]; do
    wait -n
  done
}

# Stop the target with a FAIL line
give_up() {
  say "$*"
  say "FAIL"
  exit 1
}

# Check that the clone holds a commit
require_commit() {
  git -C "$root" cat-file -e "$1^{commit}" 2> /dev/null ||
    give_up "commit $1 is not in this clone's history (a shallow clone?), so its RTL cannot be extracted"
}

# Write RTL files as a commit had them
# usage: extract COMMIT FOLDER FILE...
extract() {
  local commit=$1 folder=$2 file
  shift 2
  require_commit "$commit"
  mkdir -p "$folder"
  for file in "$@"; do
    git -C "$root" show "$commit:rtl/$file" > "$folder/$file" 2> /dev/null ||
      give_up "rtl/$file does not exist at $commit"
  done
}

# Check that two commits have the same copy of some files
# usage: same_files COMMIT COMMIT FILE...
same_files() {
  local first=$1 second=$2 file
  shift 2
  for file in "$@"; do
    git -C "$root" diff --quiet "$first" "$second" -- "rtl/$file" ||
      give_up "rtl/$file differs between $first and $second, so the proof would not isolate the change"
  done
}

# Check that a broken copy differs from its original in exactly one line
# usage: one_line_change ORIGINAL COPY
one_line_change() {
  local changed
  changed=$(diff "$1" "$2" | grep -c '^[<>]')
  [ "$changed" = 2 ] || give_up "$2 changes $changed lines of $1, expected one"
  diff "$1" "$2" | grep '^[<>]' | sed "s/^/$label:   $(basename "$(dirname "$2")") /"
}

# Flatten a design and turn each clock gate into its flops' enable
# usage: netlist NAME TOP SOURCE...
# Writes NAME.il with one module NAME. The formal cells of the extracted RTL
# (read from gen/) are dropped, those of the miters kept.
netlist() {
  local name=$1 top=$2
  shift 2
  if ! timeout "$step_limit" yosys -q -l "$name.netlist.log" -p "
      read_slang $* $clock_gate_model --top $top
      hierarchy -top $top
      proc
      flatten
      memory_map
      dffunmap
      chformal -remove c:* a:src=gen/* %i
      chformal -lower
      delete t:\$print
      opt_clean
      rename $top $name
      write_rtlil $name.flat.il" > /dev/null 2>&1; then
    say "$name: yosys could not build the netlist, see $build/$name.netlist.log"
    return 1
  fi
  if ! python3 "$gates_to_enables" "$name.flat.il" "$name.il" > "$name.enables.log" 2>&1; then
    say "$name: the clock gates could not be turned into enables, see $build/$name.enables.log"
    return 1
  fi
}

# Prove two netlists equivalent with equiv_make and equiv_induct
# usage: prove_equiv NAME GOLD GATE [OPTION...]
# Options: scan_low ties scan_en to 0; seq=N sets the steps; assumes takes
# the netlists' assumptions into the proof; alias=WIRE:NAME
# gives the gold wire WIRE a second name, so that it is matched with the
# gate's NAME; hide=PATTERN leaves wires of that name in both unmatched.
# Writes NAME.verdict (PASS, FAIL or UNDECIDED), NAME.seconds and NAME.detail.
prove_equiv() {
  local name=$1 gold=$2 gate=$3 option seq=2 assumes="" setup="" start status
  shift 3
  for option in "$@"; do
    case $option in
      scan_low)
        setup+="delete -port $gold/scan_en $gate/scan_en; "
        setup+="cd $gold; connect -set scan_en 1'b0; cd ..; cd $gate; connect -set scan_en 1'b0; cd ..; " ;;
      seq=*)
        seq=${option#seq=} ;;
      assumes)
        assumes="-set-assumes " ;;
      alias=*)
        local wire=${option#alias=}
        local other=${wire#*:}
        wire=${wire%%:*}
        setup+="cd $gold; add -wire \\$other $(width_of "$gold" "$wire"); connect -set \\$other \\$wire; cd ..; " ;;
      hide=*)
        setup+="rename -hide $gold/w:${option#hide=} $gate/w:${option#hide=}; " ;;
    esac
  done
  cat > "$name.ys" << YS
read_rtlil $gold.il
read_rtlil $gate.il
dffunmap
$setup
equiv_make $gold $gate equiv
hierarchy -top equiv
equiv_induct $assumes-seq $seq
equiv_status -assert
YS
  start=$(date +%s)
  timeout "$step_limit" yosys -q -l "$name.log" -s "$name.ys" > /dev/null 2>&1
  status=$?
  echo "$(( $(date +%s) - start ))" > "$name.seconds"
  if [ $status = 0 ] && grep -q "Equivalence successfully proven" "$name.log"; then
    echo PASS > "$name.verdict"
  elif grep -q "ERROR: Found [0-9]* unproven \$equiv cells in 'equiv_status -assert'" "$name.log"; then
    echo FAIL > "$name.verdict"
  elif [ $status = 124 ]; then
    echo UNDECIDED > "$name.verdict"
  else
    echo ERROR > "$name.verdict"
  fi
  grep -o "Of those cells .*" "$name.log" | tail -1 > "$name.detail"
  [ $status = 124 ] && echo "stopped after $step_limit s" > "$name.detail"
  say "$name: $(cat "$name.verdict") in $(cat "$name.seconds") s, $(cat "$name.detail")"
}

# Width of a wire in a netlist
width_of() {
  awk -v wire="\\\\$2" '$1 == "wire" && $NF == wire {
    width = 1
    for (field = 2; field < NF; field++) if ($field == "width") width = $(field + 1)
    print width
    exit
  }' "$1.il"
}

# Check the formal cells of a netlist with SymbiYosys
# usage: check_netlist NAME NETLIST MODE DEPTH
# MODE is prove (k-induction) or cover. Inputs left open in the netlist are
# free in every cycle. Writes the same files as prove_equiv; UNKNOWN and
# TIMEOUT count as UNDECIDED.
check_netlist() {
  local name=$1 design=$2 mode=$3 depth=$4 start status
  cat > "$name.sby" << SBY
[options]
mode $mode
depth $depth

[engines]
smtbmc yices

[script]
read_rtlil $design.il
setundef -undriven -anyseq
prep -top $design

[files]
$build/$design.il
SBY
  start=$(date +%s)
  timeout "$step_limit" sby -f "$name.sby" > "$name.log" 2>&1
  echo "$(( $(date +%s) - start ))" > "$name.seconds"
  status=$(cut -d' ' -f1 "$name/status" 2> /dev/null)
  case $status in
    PASS | FAIL) echo "$status" > "$name.verdict" ;;
    UNKNOWN | TIMEOUT | "") echo UNDECIDED > "$name.verdict" ;;
    *) echo ERROR > "$name.verdict" ;;
  esac
  local log=$name/logfile.txt where
  where=$(grep -m1 -oE "(failed assertion|reached cover statement) .* step [0-9]+" "$log" 2> /dev/null |
    sed -E 's/.* at ([^ ]*\/)?([^/ ]+:[0-9]+)[^ ]* step ([0-9]+)$/\2 at step \3/')
  if grep -q "summary:   failed assertion" "$log" 2> /dev/null; then
    echo "assertion $where fails" > "$name.detail"
  elif grep -q "summary:   reached cover statement" "$log" 2> /dev/null; then
    echo "cover $where reached" > "$name.detail"
  elif grep -q "successful proof by k-induction" "$log" 2> /dev/null; then
    echo "proved by k-induction, depth $depth" > "$name.detail"
  elif [ "$status" = PASS ]; then
    echo "no failure up to step $depth" > "$name.detail"
  else
    grep -oE "summary: engine_0 .* returned .*" "$log" 2> /dev/null | tail -1 > "$name.detail"
  fi
  say "$name: $(cat "$name.verdict") in $(cat "$name.seconds") s, $(cat "$name.detail")"
}

# Compare a verdict with the expected one
# usage: verdict NAME EXPECTED
verdict() {
  local name=$1 want=$2 got mark=ok
  got=$(cat "$name.verdict" 2> /dev/null || echo ERROR)
  [ "$got" = "$want" ] || { mark=UNEXPECTED; bad=1; }
  [ "$got" = UNDECIDED ] && undecided+=" $name"
  printf '%s:   %-28s %-9s expected %-5s %5s s  %-10s %s\n' "$label" "$name" "$got" "$want" \
    "$(cat "$name.seconds" 2> /dev/null)" "$mark" "$(cat "$name.detail" 2> /dev/null)"
}

# Print the closing line and exit with the target's status
finish() {
  say "done in $(( $(date +%s) - target_start )) s"
  if [ $bad = 0 ]; then
    say "PASS"
  elif [ -n "$undecided" ]; then
    say "FAIL, UNDECIDED:$undecided"
  else
    say "FAIL"
  fi
  exit $bad
}

target_start=$(date +%s)
