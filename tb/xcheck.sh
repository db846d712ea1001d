#!/usr/bin/env bash
# Four-state reset check of cabourg_cre under Icarus Verilog
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
flow_home=${FLOW_HOME:-/opt/orfs/flow}
limit=${XCHECK_TIMEOUT:-600}
start=$(date +%s)

fail() {
  echo "xcheck: FAIL $*"
  exit 1
}

elapsed() {
  echo "$(( $(date +%s) - start )) s"
}

source "$root/scripts/netlist_sim.sh"

# Take a netlist or database as the first argument, and pass the rest as plusargs
# With no netlist the RTL of design.json is simulated.
input=""
if [ $# -gt 0 ] && [[ $1 != +* ]]; then
  input=$1
  shift
fi

# Check the tools and the models
tools=(python3 iverilog vvp timeout)
[ -z "$input" ] || tools+=(yosys)
case $input in
  *.odb) tools+=(openroad) ;;
esac
for tool in "${tools[@]}"; do
  command -v "$tool" > /dev/null || fail "$tool is not installed"
done
for file in tb/cabourg_cre_xcheck_tb.sv tb/models/fakeregfile_64x64.v tb/models/fakeregfile_128x64.v \
    tb/models/icg_model.v "$flow_home/platforms/asap7/verilog/fakeram7_256x32.v"; do
  [ -f "$file" ] || fail "$file is missing"
done

# Set up the work area
if [ -z "$input" ]; then
  work=$root/build/tb/xcheck
  mkdir -p "$work"
  echo "xcheck: RTL of design.json, work area $work"
else
  [ -f "$input" ] || fail "$input does not exist"
  input=$(cd "$(dirname "$input")" && pwd)/$(basename "$input")
  name=$(basename "${input%.*}")
  work=$root/build/tb/xcheck/netlist/$name
  case $input in
    "$work"/*) fail "$input lies in the work area $work, which each run clears" ;;
  esac
  rm -rf "$work"
  mkdir -p "$work"
  echo "xcheck: $input, work area $work"
fi

# Drop the specify block of the SRAM model, whose edge-sensitive path Icarus cannot parse
sed '/^ *specify/,/^ *endspecify/d' "$flow_home/platforms/asap7/verilog/fakeram7_256x32.v" > "$work/fakeram7_256x32.v"
models=("$work/fakeram7_256x32.v" tb/models/fakeregfile_64x64.v tb/models/fakeregfile_128x64.v)

if [ -z "$input" ]; then
  mapfile -t design < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
  models+=(tb/models/icg_model.v)
  echo "xcheck: compiling ${#design[@]} RTL files"
else
  # Write the netlist of a database
  case $input in
    *.odb)
      netlist=$work/$name.v
      echo "xcheck: writing the netlist of the database"
      write_database_netlist "$input" "$netlist" "$work" "$limit"
      ;;
    *.v)
      netlist=$input
      ;;
    *)
      fail "$input is neither a netlist (.v) nor a database (.odb)"
      ;;
  esac

  # Rename clashing instances and list the masters
  python3 scripts/sim_netlist.py "$netlist" --legal "$work/netlist.v" --masters "$work/masters.txt" \
    || fail "the netlist could not be read"
  design=("$work/netlist.v")

  # Build the cell models from the slow-corner Liberty
  echo "xcheck: building cell models from 15 Liberty files ($(elapsed))"
  build_liberty_models "$work" "$flow_home" "$limit"
  grep -q '^module SDFHx1_ASAP7_75t_L(' "$work/cells.v" || fail "Liberty gave no SDFHx1 model"
  models+=("$work/cells.v")

  # Add models for the cells that Liberty leaves out
  # Yosys skips the clock gates, whose latch is a state table, so each one used takes the project's own
  # ICG model under its name. Cells without connections become empty modules.
  : > "$work/extra_cells.v"
  while read -r master connection; do
    if grep -q "^module ${master}(" "$work/cells.v"; then
      continue
    fi
    case $master in
      ICG*)
        sed "s/\bICGx1_ASAP7_75t_L\b/$master/" tb/models/icg_model.v >> "$work/extra_cells.v"
        ;;
      fakeram7_256x32 | fakeregfile_64x64 | fakeregfile_128x64)
        echo "xcheck: memory model for $master"
        continue
        ;;
      *)
        [ "$connection" = unconnected ] || fail "no model for $master"
        printf 'module %s;\nendmodule\n' "$master" >> "$work/extra_cells.v"
        ;;
    esac
    echo "xcheck: own model for $master"
  done < "$work/masters.txt"
  models+=("$work/extra_cells.v")
  echo "xcheck: compiling the netlist with its cell models ($(elapsed))"
fi

# Compile
status=0
rm -f "$work/xcheck.vvp"
timeout "$limit" iverilog -g2012 -o "$work/xcheck.vvp" -s cabourg_cre_xcheck_tb \
  "${design[@]}" "${models[@]}" tb/cabourg_cre_xcheck_tb.sv > "$work/compile.log" 2>&1 || status=$?
[ $status -ne 124 ] || fail "compile timed out after $limit s"
grep -v "sorry:" "$work/compile.log" | head -20 || true
[ $status -eq 0 ] || fail "compile failed (see $work/compile.log)"
echo "xcheck: $(grep -c "sorry:" "$work/compile.log" || true) Icarus limitation notes in $work/compile.log"

# Simulate
# The netlist's scan outputs are the last flop of each chain, which holds data in function mode.
plusargs=("$@")
[ -z "$input" ] || plusargs+=(+scan_out_data)
echo "xcheck: simulating ($(elapsed))"
status=0
timeout "$limit" vvp -n "$work/xcheck.vvp" "${plusargs[@]}" > "$work/run.log" 2>&1 || status=$?
grep -v "^warning: ce_in" "$work/run.log" || true
[ $status -ne 124 ] || fail "simulation timed out after $limit s"
if [ $status -ne 0 ] || ! grep -q "^XCHECK PASS" "$work/run.log"; then
  fail "unknown control outputs after reset or no clean end (exit status $status, log $work/run.log)"
fi
echo "xcheck: PASS in $(elapsed)"
