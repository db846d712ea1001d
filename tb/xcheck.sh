#!/usr/bin/env bash
# Four-state reset check of cabourg_cre under Icarus Verilog
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
work=build/tb/xcheck
mkdir -p "$work"

: "${FLOW_HOME:?FLOW_HOME must point at OpenROAD-flow-scripts/flow}"
ram_model=$FLOW_HOME/platforms/asap7/verilog/fakeram7_256x32.v
for file in "$ram_model" tb/models/fakeregfile_64x64.v tb/models/fakeregfile_128x64.v tb/models/icg_model.v; do
  if [ ! -f "$file" ]; then
    echo "xcheck: missing $file"
    exit 1
  fi
done

# Icarus cannot parse the edge-sensitive path in the model's specify block, so drop the block
sed '/^ *specify/,/^ *endspecify/d' "$ram_model" > "$work/fakeram7_256x32.v"
ram_model=$work/fakeram7_256x32.v

# Compile the RTL of design.json with the memory and clock gate models
mapfile -t rtl < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
echo "xcheck: compiling ${#rtl[@]} RTL files"
rm -f "$work/xcheck.vvp"
if ! iverilog -g2012 -o "$work/xcheck.vvp" -s cabourg_cre_xcheck_tb \
    "${rtl[@]}" "$ram_model" tb/models/fakeregfile_64x64.v tb/models/fakeregfile_128x64.v \
    tb/models/icg_model.v tb/cabourg_cre_xcheck_tb.sv > "$work/compile.log" 2>&1; then
  grep -v "sorry:" "$work/compile.log" || true
  echo "xcheck: compile failed"
  exit 1
fi
grep -v "sorry:" "$work/compile.log" || true
echo "xcheck: $(grep -c "sorry:" "$work/compile.log" || true) Icarus limitation notes in $work/compile.log"

# Run; extra arguments are passed as plusargs (for example +reset_cycles=0)
echo "xcheck: simulating"
vvp -n "$work/xcheck.vvp" "$@" > "$work/run.log" 2>&1 || true
grep -v "^warning: ce_in" "$work/run.log" || true
if grep -q "^XCHECK PASS" "$work/run.log"; then
  echo "xcheck: pass"
  exit 0
fi
echo "xcheck: fail"
exit 1
