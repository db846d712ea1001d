#!/usr/bin/env bash
# Idle-lane miter against release 1.4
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
for tool in sby yosys yices-smt2 git realpath; do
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
# luma_ready and depth_ready need no proof
for unit in cre_issue cre_node_buffer cre_param cre_luma_map cre_depth_line cre_context \
            cre_bin_cost_rom cre_sram_1p_256x32 cre_sram_2p_64x64 cre_sram_2p_128x64; do
  cmp -s "$run_dir/new/$unit.sv" "$run_dir/release/$unit.sv" || fail "$unit.sv differs from release 1.4"
done

# Rename every module and the package of the release side
sed -E -i 's/\b(cre_[a-z0-9_]+|cabourg_cre)\b/release_\1/g' "$run_dir"/release/*.sv
grep -q '^module release_cabourg_cre' "$run_dir/release/cabourg_cre.sv" || fail "renaming the release modules failed"
grep -l -E '^(module|package) cre_' "$run_dir"/release/*.sv && fail "a release module kept its name"

# Strip the timing block of the macro model, which the Verilog frontend rejects
sed '/^ *specify/,/^ *endspecify/d' "$macro_model" > "$run_dir/fakeram7_256x32.v"

# Point the proof at both sides
sed -e "s#^new \.\./rtl\$#new $run_dir/new#" \
    -e "s#^release release\$#release $run_dir/release#" \
    -e "s#^fakeram7_256x32\.v\$#$run_dir/fakeram7_256x32.v#" \
    "$root/formal/idle_lanes.sby" > "$run_dir/idle_lanes.sby"
for line in "new $run_dir/new" "release $run_dir/release" "$run_dir/fakeram7_256x32.v"; do
  grep -qxF "$line" "$run_dir/idle_lanes.sby" || fail "no line for $line in formal/idle_lanes.sby"
done

# Run SBY from the folder that the relative paths start from
echo "idle_lanes: proving $rtl against release 1.4"
(cd "$root/formal" && sby -f "$run_dir/idle_lanes.sby" -d "$run_dir/proof") > "$run_dir/sby.log" 2>&1
status=$?
elapsed="$(( $(date +%s) - start )) s"

# Accept only a finished proof
grep -E 'summary: ' "$run_dir/sby.log" | sed 's/.*summary: /  /'
if [ $status -eq 0 ] && grep -q 'DONE (PASS' "$run_dir/sby.log"; then
  echo "idle_lanes: PASS in $elapsed"
  exit 0
fi
verdict=$(grep -o 'DONE ([A-Z]*' "$run_dir/sby.log" | tail -1 | cut -c7-)
fail "${verdict:-no verdict} (sby exit $status) after $elapsed, see $run_dir/sby.log"
