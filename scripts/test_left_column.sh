#!/usr/bin/env bash
# Left-column entry proof on mutant 93, mutant 90 and a reachable read
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
test_dir=$(realpath -m "${1:-$root/build/formal/test_left_column}")
rm -rf "$test_dir"
mkdir -p "$test_dir"

fail() {
  echo "test_left_column: FAIL $*"
  exit 1
}

# Pass mutant 93
echo "test_left_column: proof on mutant 93"
if ! "$root/scripts/left_column.sh" "" "$test_dir/mutant93" > "$test_dir/mutant93.log" 2>&1; then
  tail -5 "$test_dir/mutant93.log"
  fail "the proof failed on mutant 93 (see $test_dir/mutant93.log)"
fi
grep -E '^left_column: PASS' "$test_dir/mutant93.log"

# Hold the condition of entry 22 at 1, as mutant 90 does. Beat 5 then
# overwrites entry 22 with the byte of entry 30, which the testbench sees.
broken=$test_dir/cre_depth_line.sv
condition="if (left_write \&\& 3'(line_beat - 3'd2) == 3'(e \/ 8)) begin"
stuck="if (left_write \&\& (e == 22 || 3'(line_beat - 3'd2) == 3'(e \/ 8))) begin"
sed "s/$condition/$stuck/" "$root/rtl/cre_depth_line.sv" > "$broken"
cmp -s "$root/rtl/cre_depth_line.sv" "$broken" && fail "no left-column write condition in rtl/cre_depth_line.sv"

# Expect a counterexample from the base case, not an error or an undecided induction
echo "test_left_column: miter on mutant 90, entry 22 written at every right-column beat"
"$root/scripts/left_column.sh" "$broken" "$test_dir/mutant90" miter > "$test_dir/mutant90.log" 2>&1
log=$test_dir/mutant90/miter.log
if ! grep -q 'DONE (FAIL' "$log" || ! grep -q 'counterexample trace \[basecase\]' "$log"; then
  tail -5 "$test_dir/mutant90.log"
  fail "the miter did not reject mutant 90 (see $log)"
fi
grep -m1 'failed assertion' "$log" | sed 's/.*summary: */  /'
echo "test_left_column: mutant 90 fails as expected"

# Show that a node can read the left column under the sender rules, so the
# control proof does not pass for want of such a read
echo "test_left_column: reach a node that reads the left column"
"$root/scripts/left_column.sh" "" "$test_dir/reach" reach > "$test_dir/reach.log" 2>&1
log=$test_dir/reach/reach.log
if ! grep -q 'DONE (FAIL' "$log" || ! grep -q 'failed assertion' "$log"; then
  tail -5 "$test_dir/reach.log"
  fail "no trace reaches a left-column read (see $log)"
fi
grep -m1 'failed assertion' "$log" | sed 's/.*summary: */  /'
echo "test_left_column: a left-column read is reached"
echo "test_left_column: PASS"
