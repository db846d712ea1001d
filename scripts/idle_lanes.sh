#!/usr/bin/env bash
# Idle-lane proofs against release 1.4
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
rtl=$(realpath -m "${1:-$root/rtl}")
run_dir=$(realpath -m "${2:-$root/build/formal/idle_lanes}")
release_source=${3:-}
release_commit=ca6181d
flow_home=${FLOW_HOME:-/opt/orfs/flow}
start=$(date +%s)

fail() {
  echo "idle_lanes: FAIL $*"
  exit 1
}

# Check the tools and the sources
for tool in sby yosys yosys-abc yices-smt2 git realpath; do
  command -v "$tool" > /dev/null || fail "$tool is not installed"
done
[ -f "$rtl/cabourg_cre.sv" ] || fail "no cabourg_cre.sv in $rtl"
macro_model=$flow_home/platforms/asap7/verilog/fakeram7_256x32.v
[ -f "$macro_model" ] || fail "$macro_model is missing"

rm -rf "$run_dir"
mkdir -p "$run_dir/new" "$run_dir/release"

# Copy the RTL under test
cp "$rtl"/*.sv "$run_dir/new/"

# Extract release 1.4 from the history unless a copy is given
if [ -n "$release_source" ]; then
  [ -f "$release_source/cabourg_cre.sv" ] || fail "no cabourg_cre.sv in $release_source"
  cp "$release_source"/*.sv "$run_dir/release/"
  echo "idle_lanes: release side from $release_source"
else
  files=$(git -C "$root" ls-tree --name-only "$release_commit" rtl/ | grep '\.sv$') \
    || fail "release $release_commit is not in the history"
  for file in $files; do
    git -C "$root" show "$release_commit:$file" > "$run_dir/release/$(basename "$file")" \
      || fail "cannot read $file at $release_commit"
  done
  echo "idle_lanes: release side from commit $release_commit"
fi

# Check that the units before the cut are the same in both, so that node_ready,
# luma_ready and depth_ready need no proof. The select miter uses one select
# unit for both sides, so it must be the same file too. Go on after a
# difference, so that a changed lane still gets its own proof below.
status=0
for unit in cre_issue cre_node_buffer cre_param cre_luma_map cre_depth_line cre_context \
            cre_bin_cost_rom cre_sram_1p_256x32 cre_sram_2p_64x64 cre_sram_2p_128x64 \
            cre_select cre_cost_lane cre_clock_gate; do
  if ! cmp -s "$run_dir/new/$unit.sv" "$run_dir/release/$unit.sv"; then
    echo "idle_lanes: sources FAIL, $unit.sv differs from release 1.4"
    status=1
  fi
done

# Rename every module and the package of the release side
sed -E -i 's/\b(cre_[a-z0-9_]+|cabourg_cre)\b/release_\1/g' "$run_dir"/release/*.sv
grep -q '^module release_cabourg_cre' "$run_dir/release/cabourg_cre.sv" || fail "renaming the release modules failed"
grep -l -E '^(module|package) cre_' "$run_dir"/release/*.sv && fail "a release module kept its name"

# Copy the cell models, without the timing block that the Verilog frontend rejects
sed '/^ *specify/,/^ *endspecify/d' "$macro_model" > "$run_dir/fakeram7_256x32.v"
cp "$root"/tb/models/fakeregfile_64x64.v "$root"/tb/models/fakeregfile_128x64.v \
   "$root"/tb/models/icg_model.v "$run_dir/"

# Match both tops net by net. Only the BIN clock gate enables of lanes 6 and
# 7 may stay unproven.
echo "idle_lanes: structure of both tops"
structure_start=$(date +%s)
(cd "$run_dir" && yosys -q -l structure.log "$root/formal/idle_structure.ys") > /dev/null 2>&1
grep -E 'Of those cells' "$run_dir/equiv_status.txt" | sed 's/^ */  /'
unproven=$(awk '/^ *Unproven/ { sub(/^.*: /, ""); name = $1; if ($2 ~ /^\[/) name = name " " $2; sub(/^\\/, "", name); sub(/_gold/, "", name); print name }' \
             "$run_dir/equiv_status.txt" | sort)
expected=$(printf '%s\n' 'g_group[1].g_lane[2].u_gate_bin.enable' 'g_group[1].g_lane[3].u_gate_bin.enable')
if ! grep -q 'Of those cells' "$run_dir/equiv_status.txt"; then
  echo "idle_lanes: structure FAIL, no equivalence status (see $run_dir/structure.log)"
  status=1
elif [ "$unproven" != "$expected" ]; then
  echo "idle_lanes: structure FAIL, unproven nets:"
  echo "${unproven:-  none}" | sed 's/^/    /'
  status=1
else
  echo "idle_lanes: structure PASS in $(( $(date +%s) - structure_start )) s, only the BIN enables of lanes 6 and 7 differ"
fi

# Run one SBY proof from the folder that the relative paths start from
prove() {
  local name=$1 sby_file=$2 task=${3:-}
  local proof_start log verdict
  proof_start=$(date +%s)
  log=$run_dir/$name.log
  echo "idle_lanes: proving $name"
  (cd "$root/formal" && sby -f "$sby_file" -d "$run_dir/$name" $task) > "$log" 2>&1
  grep -E 'summary: ' "$log" | grep -v 'Elapsed' | sed 's/.*summary: /  /'
  verdict=$(grep -o 'DONE ([A-Z]*' "$log" | tail -1 | cut -c7-)
  if [ "$verdict" = PASS ]; then
    echo "idle_lanes: $name PASS in $(( $(date +%s) - proof_start )) s"
  else
    echo "idle_lanes: $name FAIL ${verdict:-no verdict} after $(( $(date +%s) - proof_start )) s, see $log"
    status=1
  fi
}

# Point the proofs at both sides
sed -e "s#^new \.\./rtl\$#new $run_dir/new#" \
    -e "s#^release release\$#release $run_dir/release#" \
    -e "s#^fakeram7_256x32\.v\$#$run_dir/fakeram7_256x32.v#" \
    "$root/formal/idle_keys.sby" > "$run_dir/idle_keys.sby"
sed -e "s#^new \.\./rtl\$#new $run_dir/new#" "$root/formal/idle_select.sby" > "$run_dir/idle_select.sby"
sed -e "s#^new \.\./rtl\$#new $run_dir/new#" "$root/formal/idle_repeat.sby" > "$run_dir/idle_repeat.sby"
for line in "new $run_dir/new" "release $run_dir/release" "$run_dir/fakeram7_256x32.v"; do
  grep -qxF "$line" "$run_dir/idle_keys.sby" || fail "no line for $line in formal/idle_keys.sby"
done
for name in idle_select idle_repeat; do
  grep -qxF "new $run_dir/new" "$run_dir/$name.sby" || fail "no line for the RTL in formal/$name.sby"
done

# Prove the keys of the held lanes on each top, the repeated key of one lane,
# then the select miter
prove keys_release "$run_dir/idle_keys.sby" release
prove keys_new "$run_dir/idle_keys.sby" new
prove repeat "$run_dir/idle_repeat.sby"
prove select "$run_dir/idle_select.sby"

elapsed="$(( $(date +%s) - start )) s"
[ $status -eq 0 ] || fail "after $elapsed"
echo "idle_lanes: PASS in $elapsed"
