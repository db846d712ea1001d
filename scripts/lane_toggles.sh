#!/usr/bin/env bash
# Lane register toggles on the workload
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
flow_home=${FLOW_HOME:-/opt/orfs/flow}

fail() {
  echo "lane_toggles: FAIL $*"
  exit 1
}

# Take a revision of the RTL and a work folder
[ $# -eq 2 ] || fail "usage: lane_toggles.sh REVISION WORK"
revision=$1
work=$2
rm -rf "$work"
command -v verilator > /dev/null || fail "verilator is not installed"
fakeram=$flow_home/platforms/asap7/verilog/fakeram7_256x32.v
[ -f "$fakeram" ] || fail "$fakeram is missing"

# Copy the platform's SRAM model with a plain write, because its own model ORs
# the write data into the old word
mkdir -p "$work"
sed 's/<= (wd_in) | (mem\[addr_in\]);/<= (wd_in);/' "$fakeram" > "$work/fakeram7_256x32.v"
grep -q '<= (wd_in);' "$work/fakeram7_256x32.v" || fail "the write of $fakeram was not found"

# Export the RTL of that revision, and the bench of the checkout
mkdir -p "$work/rtl"
cd "$root"
files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
for file in $files; do
  git show "$revision:$file" > "$work/$file" || fail "$file is not in $revision"
done
echo "lane_toggles: RTL of $revision in $work/rtl"

# Build the bench as the sign-off builds it, with the probes bound in
sources=()
for file in $files; do
  sources+=("$work/$file")
done
echo "lane_toggles: building"
verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
  -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL --Mdir "$work/obj" --cc --main --exe --prefix Vbench \
  --top-module cabourg_cre_tb -o bench --x-initial unique --x-assign unique --build -j 3 \
  -I"$root/tb" "$work/fakeram7_256x32.v" tb/models/fakeregfile_128x64.v tb/models/fakeregfile_64x64.v tb/models/icg_model.v \
  "${sources[@]}" tb/cre_tb_reference_pkg.sv tb/cre_tb_stimulus_pkg.sv tb/cabourg_cre_tb.sv \
  tb/lane_toggle_probe.sv > "$work/build.log" 2>&1 || { tail -20 "$work/build.log"; fail "the build failed"; }

# Run the workload
echo "lane_toggles: running +test=workload +seed=1"
"$work/obj/bench" +verilator+seed+1 +test=workload +seed=1 +period_ns=0.8417 \
  +toggles="$work/toggles.txt" +outputs="$work/outputs.txt" > "$work/run.log" 2>&1 \
  || { tail -20 "$work/run.log"; fail "the workload run failed"; }
grep -q '^BENCH PASS' "$work/run.log" || { tail -20 "$work/run.log"; fail "the bench did not pass"; }
grep -E '^FIGURE|results checked' "$work/run.log" | sed 's/^/lane_toggles: /'
echo "lane_toggles: wrote $work/toggles.txt and $work/outputs.txt"
