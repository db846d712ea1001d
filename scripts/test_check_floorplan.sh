#!/usr/bin/env bash
# Floorplan check test: the check passes on the placed design and fails on two broken copies.
set -u

odb=${1:-build/cabourg_cre/results/3_4_dplace.odb}
root=$(cd "$(dirname "$0")/.." && pwd)
check="$root/scripts/check_floorplan.py"
settings="$root/flow/settings.mk"
scratch=$(mktemp -d)
trap 'rm -rf "$scratch"' EXIT
failures=0

run_check() {
  openroad -python -no_init -no_splash -exit "$check" --odb "$1" --settings "$2" > "$scratch/log" 2>&1
}

expect() {
  local want=$1 what=$2 odb_file=$3 settings_file=$4
  run_check "$odb_file" "$settings_file"
  local status=$?
  local expected=0
  if [ "$want" = fail ]; then
    expected=1
  fi
  if [ $status -eq $expected ]; then
    echo "ok   $what: check exits $status"
    grep '^MISS' "$scratch/log" | sed 's/^/       /'
  else
    echo "FAIL $what: check exits $status, expected to $want"
    tail -5 "$scratch/log" | sed 's/^/       /'
    failures=$((failures + 1))
  fi
}

if [ ! -f "$odb" ]; then
  echo "FAIL placed database $odb not found"
  exit 1
fi

# Check the placed design as built
echo "== placed design"
expect pass "placed design" "$odb" "$settings"

# Raise the signal top layer to M8 in a copy of the settings
echo "== settings with M8 as the top signal layer"
sed 's/^export MAX_ROUTING_LAYER = .*/export MAX_ROUTING_LAYER = M8/' "$settings" > "$scratch/settings.mk"
expect fail "top layer M8" "$odb" "$scratch/settings.mk"

# Move node_data[0] from the west edge to the east edge in a copy of the database
echo "== database with node_data[0] on the east edge"
cat > "$scratch/move_pin.py" <<'PY'
import sys
import odb

database = odb.dbDatabase.create()
odb.read_db(database, sys.argv[1])
block = database.getChip().getBlock()
die = block.getDieArea()
bterm = block.findBTerm("node_data[0]")
pin = bterm.getBPins()[0]
box = pin.getBoxes()[0]
layer, width, height = box.getTechLayer(), box.getDX(), box.getDY()
y = box.yMin()
odb.dbBPin.destroy(pin)
pin = odb.dbBPin.create(bterm)
odb.dbBox.create(pin, layer, die.xMax() - width, y, die.xMax(), y + height)
pin.setPlacementStatus("PLACED")
odb.write_db(database, sys.argv[2])
PY
if ! openroad -python -no_init -no_splash -exit "$scratch/move_pin.py" "$odb" "$scratch/moved.odb" > "$scratch/move.log" 2>&1; then
  echo "FAIL could not write the broken database"
  tail -5 "$scratch/move.log"
  exit 1
fi
expect fail "pin on the wrong edge" "$scratch/moved.odb" "$settings"

if [ $failures -ne 0 ]; then
  echo "FAIL: $failures cases"
  exit 1
fi
echo "PASS: the floorplan check passes the placed design and fails both broken inputs"
