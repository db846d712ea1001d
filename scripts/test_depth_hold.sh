#!/usr/bin/env bash
# Held depth-word proof on the real and a broken context stage
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
test_dir=$root/build/formal/test
rm -rf "$test_dir"
mkdir -p "$test_dir"

# Pass the real context stage
echo "test_depth_hold: proof on rtl/cre_context.sv"
if ! "$root/scripts/depth_hold.sh" "$root/rtl/cre_context.sv" "$test_dir/good" > "$test_dir/good.log" 2>&1; then
  tail -5 "$test_dir/good.log"
  echo "test_depth_hold: FAIL, the proof failed on the real context stage (see $test_dir/good.log)"
  exit 1
fi
grep -E '^depth_hold: PASS' "$test_dir/good.log"

# Break the depth-line read, so that the neighbour stage takes whatever word the SRAM still holds
broken=$test_dir/cre_context.sv
original="assign depth_read = header_valid && y2 == '0;"
sed "s/$original/assign depth_read = 1'b0;/" "$root/rtl/cre_context.sv" > "$broken"
if cmp -s "$root/rtl/cre_context.sv" "$broken"; then
  echo "test_depth_hold: FAIL, the depth_read line was not found in rtl/cre_context.sv"
  exit 1
fi

# Expect a counterexample, not an error or an undecided proof
echo "test_depth_hold: proof on a copy with depth_read stuck at 0"
"$root/scripts/depth_hold.sh" "$broken" "$test_dir/broken" > "$test_dir/broken.log" 2>&1
log=$test_dir/broken/sby.log
if grep -q 'DONE (FAIL' "$log" && grep -q 'failed assertion' "$log"; then
  grep -m1 'failed assertion' "$log" | sed 's/.*summary: */  /'
  echo "test_depth_hold: the broken copy fails as expected"
  echo "test_depth_hold: PASS"
  exit 0
fi
tail -5 "$test_dir/broken.log"
echo "test_depth_hold: FAIL, the proof did not reject the broken copy (see $test_dir/broken.log)"
exit 1
