#!/usr/bin/env bash
# Held depth-word proof
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
context=$(realpath "${1:-$root/rtl/cre_context.sv}")
run_dir=$(realpath -m "${2:-$root/build/formal/depth_hold}")
start=$(date +%s)

fail() {
  echo "depth_hold: FAIL $*"
  exit 1
}

# Check the tools and the context stage
for tool in sby yosys yices-smt2 realpath; do
  command -v "$tool" > /dev/null || fail "$tool is not installed"
done
[ -f "$context" ] || fail "$context is missing"

# Point the proof at the context stage under test
rm -rf "$run_dir"
mkdir -p "$run_dir"
sed "s#^\.\./rtl/cre_context\.sv\$#$context#" "$root/formal/depth_hold.sby" > "$run_dir/depth_hold.sby"
grep -qxF "$context" "$run_dir/depth_hold.sby" || fail "no context file line in formal/depth_hold.sby"

# Run SBY from the folder that the relative paths start from
echo "depth_hold: proving on $context"
(cd "$root/formal" && sby -f "$run_dir/depth_hold.sby" -d "$run_dir/proof") > "$run_dir/sby.log" 2>&1
status=$?
elapsed="$(( $(date +%s) - start )) s"

# Accept only a finished proof
summary=$(grep -E 'summary: ' "$run_dir/sby.log" | sed 's/.*summary: /  /')
if [ $status -eq 0 ] && grep -q 'DONE (PASS' "$run_dir/sby.log"; then
  echo "$summary"
  echo "depth_hold: PASS in $elapsed"
  exit 0
fi
echo "$summary"
verdict=$(grep -o 'DONE ([A-Z]*' "$run_dir/sby.log" | tail -1 | cut -c7-)
fail "${verdict:-no verdict} (sby exit $status) after $elapsed, see $run_dir/sby.log"
