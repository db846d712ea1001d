#!/usr/bin/env bash
# Idle-lane proofs on broken copies and on the real RTL
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
test_dir=$(realpath -m "${1:-$root/build/formal/test_idle_lanes}")
release_commit=ca6181d
rm -rf "$test_dir"
mkdir -p "$test_dir"
status=0

fail() {
  echo "test_idle_lanes: FAIL $*"
  exit 1
}

# Copy the RTL, apply one sed expression to one file, and check that it changed
broken_copy() {
  local name=$1 file=$2 expression=$3 source=${4:-$root/rtl}
  mkdir -p "$test_dir/$name"
  cp "$source"/*.sv "$test_dir/$name/"
  sed -i "$expression" "$test_dir/$name/$file"
  cmp -s "$source/$file" "$test_dir/$name/$file" && fail "$name: the edit matched nothing in $file"
}

# Expect one part of the proofs to fail with a counterexample
expect_failure() {
  local name=$1 step=$2 release=${3:-}
  local log=$test_dir/$name.log
  echo "test_idle_lanes: $name, expecting $step to fail"
  "$root/scripts/idle_lanes.sh" "$test_dir/$name" "$test_dir/${name}_run" $release > "$log" 2>&1
  if ! grep -q "^idle_lanes: $step FAIL" "$log"; then
    tail -4 "$log"
    echo "test_idle_lanes: $name was not rejected by $step (see $log)"
    status=1
    return
  fi
  if [ "$step" != structure ]; then
    if ! grep -qE 'counterexample trace( \[basecase\])?:' "$test_dir/${name}_run/$step.log"; then
      echo "test_idle_lanes: $name failed $step without a counterexample (see $log)"
      status=1
      return
    fi
    grep -m1 'failed assertion' "$test_dir/${name}_run/$step.log" | sed 's/.*summary: */  /'
  else
    sed -n '/^idle_lanes: structure FAIL/,/^idle_lanes: proving/p' "$log" | grep -v 'proving' | sed 's/^/  /'
  fi
  echo "test_idle_lanes: $name fails as expected"
}

# Stop the held lanes in pass 0 instead of pass 1
broken_copy stop_first cabourg_cre.sv \
  "s/assign bin_enable = bin_valid \&\& !IDLE_PASSES\[bin_pass\];/assign bin_enable = bin_valid \&\& !IDLE_PASSES[bin_pass + 2'd1];/"
expect_failure stop_first keys_new

# Let a later pass take a key equal to the running minimum, in both releases
ties="s/_beats_running = group_key\[\([01]\)\] < running_key;/_beats_running = group_key[\1] <= running_key;/"
mkdir -p "$test_dir/release"
for file in $(git -C "$root" ls-tree --name-only "$release_commit" rtl/ | grep '\.sv$'); do
  git -C "$root" show "$release_commit:$file" > "$test_dir/release/$(basename "$file")" \
    || fail "cannot read $file at $release_commit"
done
broken_copy release_ties cre_select.sv "$ties" "$test_dir/release"
broken_copy select_ties cre_select.sv "$ties"
expect_failure select_ties select "$test_dir/release_ties"

# Open the COST gates with the MUL2 valid, a change outside the held lanes
broken_copy cost_gate cabourg_cre.sv "s/\.enable    (cost_valid),/.enable    (multiply_2_valid),/"
expect_failure cost_gate structure

# Feed MUL2's own low bit back into its sum
broken_copy rate_cost_feedback cre_cost_lane.sv \
  "s/    rate_cost <= rate_cost_sum;/    rate_cost <= rate_cost_sum + 17'(rate_cost[0]);/"
expect_failure rate_cost_feedback repeat

# Clock the BIN registers with MUL1, so that they load in pass 1
broken_copy bin_on_multiply_1 cre_cost_lane.sv \
  "s/always_ff @(posedge clk_bin) begin/always_ff @(posedge clk_multiply_1) begin/"
expect_failure bin_on_multiply_1 repeat

# Prove the real RTL
echo "test_idle_lanes: rtl/, expecting every step to pass"
if "$root/scripts/idle_lanes.sh" "$root/rtl" "$test_dir/real" > "$test_dir/real.log" 2>&1; then
  grep -E '^idle_lanes: (PASS|[a-z_]+ PASS)' "$test_dir/real.log"
else
  tail -6 "$test_dir/real.log"
  echo "test_idle_lanes: the proofs did not pass the real RTL (see $test_dir/real.log)"
  status=1
fi

[ $status -eq 0 ] || fail "see above"
echo "test_idle_lanes: PASS"
