#!/usr/bin/env bash
# Base-layer digest on a release GDS and edited copies
set -uo pipefail

if [ $# -lt 2 ] || [ $# -gt 3 ]; then
  echo "usage: test_base_layer_digest.sh RELEASE_GDS DIGEST [SCRATCH_FOLDER]"
  exit 2
fi
root=$(cd "$(dirname "$0")/.." && pwd)
release=$1
digest=$2
test_dir=${3:-$root/build/base_layer_digest_test}
python=${PYTHON_EXE:-python3}
test_name=test_base_layer_digest
run_case() {
  "$python" "$root/scripts/base_layer_digest.py" check "$@"
}
source "$root/scripts/base_layer_cases.sh"
[ -f "$digest" ] || { echo "$test_name: FAIL $digest is missing"; exit 1; }

# Pass the release, an added M3 rectangle and a renamed and flattened cell
expect PASS release '^base_layer_digest: PASS' --gds "$release" --digest "$digest"

edit metal || exit 1
expect PASS metal '^base_layer_digest: PASS' --gds "$test_dir/metal.gds" --digest "$digest"

edit hierarchy || exit 1
expect PASS hierarchy '^base_layer_digest: PASS' --gds "$test_dir/hierarchy.gds" --digest "$digest"

# Fail a moved cell and an added Active rectangle
edit move || exit 1
expect FAIL move 'FAIL [0-9]+ of 33 base layers differ from the digest: .*(fin|Gate|Active|LISD|LIG|V0) drawing' \
  --gds "$test_dir/move.gds" --digest "$digest"

edit base-shape || exit 1
expect FAIL base-shape 'FAIL 1 of 33 base layers differ from the digest: Active drawing 11/0$' \
  --gds "$test_dir/base-shape.gds" --digest "$digest"

# Fail a missing GDS and a missing, cut or short digest
expect FAIL missing-gds 'layout .* is missing' --gds "$test_dir/absent.gds" --digest "$digest"

expect FAIL missing-digest 'digest file .* is missing' --gds "$release" --digest "$test_dir/absent.txt"

sed -E 's/^(2\/0 [0-9]+ [0-9]+ [0-9a-f]{20}).*/\1/' "$digest" > "$test_dir/cut.txt"
expect FAIL cut-digest "cut.txt:[0-9]+: unparsed line '2/0 " --gds "$release" --digest "$test_dir/cut.txt"

grep -v ' SDT drawing$' "$digest" > "$test_dir/no_sdt.txt"
expect FAIL short-digest 'base layer SDT drawing 88/0 is not in the digest' --gds "$release" \
  --digest "$test_dir/no_sdt.txt"

finish
