#!/usr/bin/env bash
# Scan shift simulation of a Cabourg-CRE netlist
set -euo pipefail

if [ $# -ne 1 ]; then
  echo "usage: scan_shift.sh NETLIST.v|DATABASE.odb"
  exit 2
fi
root=$(cd "$(dirname "$0")/.." && pwd)
flow_home=${FLOW_HOME:-/opt/orfs/flow}
limit=${SCAN_TIMEOUT:-300}
scan_root=${SCAN_WORK:-$root/build/scan}
start=$(date +%s)

fail() {
  echo "scan_shift: FAIL $*"
  exit 1
}

elapsed() {
  echo "$(( $(date +%s) - start )) s"
}

source "$root/scripts/netlist_sim.sh"

# Check the tools and inputs
for tool in python3 yosys iverilog vvp timeout; do
  command -v "$tool" > /dev/null || fail "$tool is not installed"
done
[ -f "$1" ] || fail "$1 does not exist"
input=$(cd "$(dirname "$1")" && pwd)/$(basename "$1")
name=$(basename "${input%.*}")
work=$scan_root/$name
case $input in
  "$work"/*) fail "$input lies in the work area $work, which each run clears" ;;
esac
rm -rf "$work"
mkdir -p "$work"
echo "scan_shift: $input, work area $work"

# Write the netlist of a database
case $input in
  *.odb)
    netlist=$scan_root/$name.v
    echo "scan_shift: writing $netlist"
    write_database_netlist "$input" "$netlist" "$work" "$limit"
    ;;
  *.v)
    netlist=$input
    ;;
  *)
    fail "$input is neither a netlist (.v) nor a database (.odb)"
    ;;
esac

# Trace the chains
# Exit status 3 means that every chain is complete but some scan flops are on none, so the shift is
# still simulated before the run fails.
echo "scan_shift: tracing the scan chains"
trace=0
python3 "$root/scripts/scan_chains.py" "$netlist" --chains 8 \
  --plusargs "$work/chains.f" --masters "$work/masters.txt" --legal "$work/netlist.v" || trace=$?
[ $trace -eq 0 ] || [ $trace -eq 3 ] || fail "the chains could not be traced"

# Build the cell models from the slow-corner Liberty
echo "scan_shift: building cell models from 15 Liberty files"
build_liberty_models "$work" "$flow_home" "$limit"

# Check the flop models for a clock edge
flop_models=$(awk '/^module (SDFH|DFFH)/ {cell = $2} cell && /always @\(posedge CLK\)/ {print cell; cell = ""}' \
  "$work/cells.v" | sort -u | wc -l)
scan_models=$(grep -c '^module SDFH' "$work/cells.v" || true)
dff_models=$(grep -c '^module DFFH' "$work/cells.v" || true)
[ "$scan_models" -gt 0 ] && [ "$dff_models" -gt 0 ] || fail "Liberty gave no SDFH or DFFH models"
[ "$flop_models" -eq $(( scan_models + dff_models )) ] || fail "some SDFH or DFFH models have no clock edge"
echo "scan_shift: $scan_models SDFH and $dff_models DFFH models, each on the rising clock edge"

# Add models for the cells that Liberty leaves out
# Yosys skips the clock gates, whose latch is a state table, so each one used takes the project's own
# ICG model under its name. Cells without connections (taps, fill) become empty modules.
models=("$work/cells.v")
: > "$work/extra_cells.v"
while read -r master connection; do
  if grep -q "^module ${master}(" "$work/cells.v"; then
    continue
  fi
  if [[ $master == ICG* ]]; then
    [ -f "$root/tb/models/icg_model.v" ] || fail "tb/models/icg_model.v is missing"
    sed "s/\bICGx1_ASAP7_75t_L\b/$master/" "$root/tb/models/icg_model.v" >> "$work/extra_cells.v"
  elif [ -f "$root/tb/models/$master.v" ]; then
    models+=("$root/tb/models/$master.v")
  elif [ -f "$flow_home/platforms/asap7/verilog/$master.v" ]; then
    # Drop the specify block, whose edge-sensitive path Icarus cannot parse
    sed '/^ *specify/,/^ *endspecify/d' "$flow_home/platforms/asap7/verilog/$master.v" > "$work/$master.v"
    models+=("$work/$master.v")
  elif [ "$connection" = unconnected ]; then
    printf 'module %s;\nendmodule\n' "$master" >> "$work/extra_cells.v"
  else
    fail "no model for $master"
  fi
  echo "scan_shift: own model for $master"
done < "$work/masters.txt"
models+=("$work/extra_cells.v")

# Compile the testbench, netlist and models
echo "scan_shift: compiling with Icarus Verilog ($(elapsed))"
status=0
timeout "$limit" iverilog -g2012 -o "$work/scan_shift.vvp" -s scan_shift_tb \
  "$root/tb/scan_shift_tb.sv" "$work/netlist.v" "${models[@]}" > "$work/compile.log" 2>&1 || status=$?
[ $status -ne 124 ] || fail "compile timed out after $limit s"
if [ $status -ne 0 ]; then
  head -20 "$work/compile.log"
  fail "compile failed"
fi

# Shift through every chain
echo "scan_shift: simulating ($(elapsed))"
mapfile -t plusargs < "$work/chains.f"
status=0
timeout "$limit" vvp -n "$work/scan_shift.vvp" "${plusargs[@]}" > "$work/run.log" 2>&1 || status=$?
grep -E '^(scan_shift_tb|SCAN SHIFT)' "$work/run.log" || true
[ $status -ne 124 ] || fail "simulation timed out after $limit s"
if [ $status -ne 0 ] || ! grep -q '^SCAN SHIFT PASS' "$work/run.log"; then
  fail "scan shift check did not pass (exit status $status, log $work/run.log)"
fi
[ $trace -eq 0 ] || fail "8 chains shifted in $(elapsed), but some scan flops are on no chain"
echo "scan_shift: PASS, 8 chains shifted in $(elapsed)"
