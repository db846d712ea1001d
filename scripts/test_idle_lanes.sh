#!/usr/bin/env bash
# Idle-lane miter on a broken copy and on the real RTL
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
test_dir=$(realpath -m "${1:-$root/build/formal/test_idle_lanes}")
rm -rf "$test_dir"
mkdir -p "$test_dir/stop_first"

fail() {
  echo "test_idle_lanes: FAIL $*"
  exit 1
}

# Stop the held lanes in pass 0 instead of pass 1, so that BIN keeps the
# previous node's candidate 6 or 7 where release 1.4 loads the new one
cp "$root"/rtl/*.sv "$test_dir/stop_first/"
enable="assign bin_enable = bin_valid \&\& !IDLE_PASSES\[bin_pass\];"
shifted="assign bin_enable = bin_valid \&\& !IDLE_PASSES[bin_pass + 2'd1];"
sed -i "s/$enable/$shifted/" "$test_dir/stop_first/cabourg_cre.sv"
cmp -s "$root/rtl/cabourg_cre.sv" "$test_dir/stop_first/cabourg_cre.sv" \
  && fail "no bin_enable line in rtl/cabourg_cre.sv"

# Expect a counterexample from the base case, not an error or an undecided induction
echo "test_idle_lanes: miter on a copy whose held lanes stop in pass 0"
"$root/scripts/idle_lanes.sh" "$test_dir/stop_first" "$test_dir/stop_first_run" > "$test_dir/stop_first.log" 2>&1
log=$test_dir/stop_first_run/sby.log
if ! grep -q 'DONE (FAIL' "$log" || ! grep -q 'counterexample trace \[basecase\]' "$log"; then
  tail -5 "$test_dir/stop_first.log"
  fail "the miter did not reject the copy that stops in pass 0 (see $log)"
fi
grep -m1 'failed assertion' "$log" | sed 's/.*summary: */  /'
echo "test_idle_lanes: the broken copy fails as expected"

# Prove the real RTL
echo "test_idle_lanes: miter on rtl/"
if ! "$root/scripts/idle_lanes.sh" "$root/rtl" "$test_dir/real" > "$test_dir/real.log" 2>&1; then
  tail -6 "$test_dir/real.log"
  fail "the miter did not pass the real RTL (see $test_dir/real.log)"
fi
grep -E '^idle_lanes: PASS' "$test_dir/real.log"
echo "test_idle_lanes: PASS"
