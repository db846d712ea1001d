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
test_name=test_check_base_layers
run_case() {
  "$python" "$check" --reference "$release" "$@"
}
source "$root/scripts/base_layer_cases.sh"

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

finish
