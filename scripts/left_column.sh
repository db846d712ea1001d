#!/usr/bin/env bash
# Left-column entry proof
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
run_dir=$(realpath -m "${2:-$root/build/formal/left_column}")
tasks=${3:-miter control}
start=$(date +%s)

fail() {
  echo "left_column: FAIL $*"
  exit 1
}

# Check the tools
for tool in sby yosys yosys-abc yices-smt2 realpath; do
  command -v "$tool" > /dev/null || fail "$tool is not installed"
done

rm -rf "$run_dir"
mkdir -p "$run_dir"

# Make mutant 93 unless a mutated depth line is given. The copy holds the
# condition of entry 30 at 1, so the entry is written at beats 2 to 5.
mutant="$run_dir/cre_depth_line_mutant.sv"
if [ -n "${1:-}" ]; then
  [ -f "$1" ] || fail "$1 is missing"
  source=$(realpath "$1")
  echo "left_column: mutated depth line from $source"
  sed "s/^module cre_depth_line (/module cre_depth_line_mutant (/" "$source" > "$mutant"
else
  condition="if (left_write \&\& 3'(line_beat - 3'd2) == 3'(e \/ 8)) begin"
  stuck="if (left_write \&\& (e == 30 || 3'(line_beat - 3'd2) == 3'(e \/ 8))) begin"
  sed -e "s/^module cre_depth_line (/module cre_depth_line_mutant (/" \
      -e "s/$condition/$stuck/" "$root/rtl/cre_depth_line.sv" > "$mutant"
  grep -q "e == 30 ||" "$mutant" || fail "no left-column write condition in rtl/cre_depth_line.sv"
  echo "left_column: mutant 93, entry 30 written at every right-column beat"
fi
grep -q "^module cre_depth_line_mutant (" "$mutant" || fail "no cre_depth_line module in the mutated copy"
sed "s/^module cre_depth_line_mutant (/module cre_depth_line (/" "$mutant" | cmp -s - "$root/rtl/cre_depth_line.sv" \
  && fail "the mutated copy equals rtl/cre_depth_line.sv"

# Point the proof at the mutated copy
sed "s#^cre_depth_line_mutant\.sv\$#$mutant#" "$root/formal/left_column.sby" > "$run_dir/left_column.sby"
grep -qxF "$mutant" "$run_dir/left_column.sby" || fail "no mutant file line in formal/left_column.sby"

# Run each task from the folder that the relative paths start from
status=0
for task in $tasks; do
  echo "left_column: running $task"
  (cd "$root/formal" && sby -f "$run_dir/left_column.sby" "$task") > "$run_dir/$task.log" 2>&1
  code=$?
  grep -E 'summary: ' "$run_dir/$task.log" | sed 's/.*summary: /  /'
  if [ $code -eq 0 ] && grep -q 'DONE (PASS' "$run_dir/$task.log"; then
    echo "left_column: $task PASS"
  else
    verdict=$(grep -o 'DONE ([A-Z]*' "$run_dir/$task.log" | tail -1 | cut -c7-)
    echo "left_column: $task ${verdict:-no verdict} (sby exit $code), see $run_dir/$task.log"
    status=1
  fi
done
elapsed="$(( $(date +%s) - start )) s"

# Accept only finished proofs of every task
[ $status -eq 0 ] || fail "after $elapsed"
echo "left_column: PASS in $elapsed"
