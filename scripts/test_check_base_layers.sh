#!/usr/bin/env bash
# Base-layer check on a release GDS and edited copies
set -uo pipefail

if [ $# -lt 1 ] || [ $# -gt 2 ]; then
  echo "usage: test_check_base_layers.sh RELEASE_GDS [SCRATCH_FOLDER]"
  exit 2
fi
root=$(cd "$(dirname "$0")/.." && pwd)
release=$1
test_dir=${2:-$root/build/base_layer_test}
python=${PYTHON_EXE:-python3}
check=$root/scripts/check_base_layers.py
[ -f "$release" ] || { echo "test_check_base_layers: FAIL $release is missing"; exit 1; }
for variable in FLOW_HOME PDK_ROOT; do
  [ -n "${!variable:-}" ] || { echo "test_check_base_layers: FAIL $variable is not set"; exit 1; }
done
mkdir -p "$test_dir"
rm -f "$test_dir"/*.gds "$test_dir"/*.log "$test_dir"/*.layermap
started=$(date +%s)

# Write an edited copy of the release
edit() {
  local fault=$1
  echo "test_check_base_layers: writing the $fault copy"
  "$python" - "$fault" "$release" "$test_dir/$fault.gds" "$FLOW_HOME/platforms/asap7/gds" <<'EOF'
import glob
import re
import sys

import klayout.db as db

fault, source, target, library = sys.argv[1:]
layout = db.Layout()
layout.read(source)
top = layout.cell("cabourg_cre")
master = re.compile(r"^(?!FILLER|DECAP|TAPCELL|TIE)(\w+)_ASAP7_75t_(L|R|SL)$")


def first_logic_instance(name=None):
    for instance in top.each_inst():
        cell_name = instance.cell.name
        if master.match(cell_name) and (name is None or cell_name == name):
            return instance
    sys.exit(f"no instance of a logic cell {name or ''} in the release")


if fault == "vt-swap":
    # Prefer a flavour that the release lacks, so that the cell comes from the platform's GDS
    other = {"R": "L", "L": "SL", "SL": "L"}
    present = {cell.name for cell in layout.each_cell()}
    swaps = []
    for name in sorted(present):
        match = master.match(name)
        if match:
            swaps.append((f"{match.group(1)}_ASAP7_75t_{other[match.group(2)]}" in present, name,
                          f"{match.group(1)}_ASAP7_75t_{other[match.group(2)]}", other[match.group(2)]))
    _, old_name, new_name, flavour = min(swaps)
    new_cell = layout.cell(new_name)
    if new_cell is None:
        files = glob.glob(f"{library}/asap7sc7p5t_*_{flavour}_*.gds")
        if len(files) != 1:
            sys.exit(f"expected one platform GDS for flavour {flavour}, found {files}")
        platform = db.Layout()
        platform.read(files[0])
        if platform.cell(new_name) is None or platform.dbu != layout.dbu:
            sys.exit(f"{files[0]} has no cell {new_name} at {layout.dbu} um")
        new_cell = layout.create_cell(new_name)
        new_cell.copy_tree(platform.cell(new_name))
        print(f"  {new_name} taken from {files[0]}")
    instance = first_logic_instance(old_name)
    print(f"  instance at {instance.dtrans}: {old_name} -> {new_name}")
    instance.cell_index = new_cell.cell_index()

elif fault == "move":
    # Shift by one placement site of 0.054 um
    instance = first_logic_instance()
    moved = db.DTrans(db.DVector(0.054, 0)) * instance.dtrans
    print(f"  {instance.cell.name} at {instance.dtrans} moved to {moved}")
    instance.dtrans = moved

elif fault == "metal":
    box = db.DBox(100.0, 100.0, 100.072, 101.0)
    top.shapes(layout.layer(30, 0)).insert(box)
    print(f"  M3 rectangle {box} added to the top cell")

elif fault == "unmapped":
    box = db.DBox(100.0, 100.0, 101.0, 101.0)
    top.shapes(layout.layer(4, 0)).insert(box)
    print(f"  layer 4/0 rectangle {box} added to the top cell")

elif fault == "cell-edit":
    # Drop one Active shape inside a placed cell, which keeps its name
    cell = first_logic_instance().cell
    shapes = cell.shapes(layout.find_layer(11, 0))
    shape = next(iter(shapes.each()))
    print(f"  Active shape {shape.box if shape.is_box() else shape.polygon} removed from {cell.name}")
    shapes.erase(shape)

else:
    sys.exit(f"unknown fault {fault}")

layout.write(target)
EOF
}

status=0

# Run the check and hold its verdict to the expected one
expect() {
  local verdict=$1 case_name=$2 pattern=$3
  shift 3
  local log=$test_dir/$case_name.log
  echo "test_check_base_layers: checking the $case_name case, expecting $verdict"
  local began=$(date +%s)
  "$python" "$check" --reference "$release" "$@" > "$log" 2>&1
  local code=$?
  echo "test_check_base_layers: $case_name took $(( $(date +%s) - began )) s, exit $code"
  if [ "$verdict" = PASS ] && [ $code -ne 0 ]; then
    grep 'FAIL' "$log" | head -5
    echo "test_check_base_layers: FAIL, the check failed the $case_name case (see $log)"
    status=1
  elif [ "$verdict" = FAIL ] && [ $code -eq 0 ]; then
    echo "test_check_base_layers: FAIL, the check passed the $case_name case (see $log)"
    status=1
  elif ! grep -E -- "$pattern" "$log"; then
    tail -5 "$log"
    echo "test_check_base_layers: FAIL, the $case_name case gave another result than expected (see $log)"
    status=1
  fi
}

# Pass an unchanged copy and an added M3 rectangle
echo "test_check_base_layers: copying $release"
cp "$release" "$test_dir/copy.gds"
expect PASS copy '^check_base_layers: PASS' --candidate "$test_dir/copy.gds"

edit metal || exit 1
expect PASS metal '^check_base_layers: PASS' --candidate "$test_dir/metal.gds"

# Fail a Vt swap, a moved cell, an edited cell and an unmapped layer
edit vt-swap || exit 1
expect FAIL vt-swap '^S?LVT drawing .* XOR' --candidate "$test_dir/vt-swap.gds"

edit move || exit 1
expect FAIL move '^(fin|Gate|Active|LISD|LIG|V0) drawing .* XOR' --candidate "$test_dir/move.gds"

edit cell-edit || exit 1
expect FAIL cell-edit '^Active drawing .* XOR' --candidate "$test_dir/cell-edit.gds"

edit unmapped || exit 1
expect FAIL unmapped 'layer 4/0 has shapes and is not in the maps' --candidate "$test_dir/unmapped.gds"

# Fail a missing file, a cut file and a missing top cell
expect FAIL missing 'candidate .* is missing' --candidate "$test_dir/absent.gds"

head -c 1000000 "$release" > "$test_dir/cut.gds"
expect FAIL cut "candidate .* can't be read" --candidate "$test_dir/cut.gds"

expect FAIL top 'has no cell cabourg_cre_top' --candidate "$test_dir/copy.gds" --top cabourg_cre_top

# Fail a layer map without its SDT layer
grep -v -E '^SDT\s' "$PDK_ROOT/asap7/cdslib/asap7_TechLib_10/asap7_TechLib.layermap" > "$test_dir/no_sdt.layermap"
expect FAIL layer-map "base layer SDT is not in the kit's layer map" --candidate "$test_dir/copy.gds" \
  --layer-map "$test_dir/no_sdt.layermap"

echo "test_check_base_layers: took $(( $(date +%s) - started )) s"
if [ $status -ne 0 ]; then
  echo "test_check_base_layers: FAIL"
  exit 1
fi
echo "test_check_base_layers: PASS"
