#!/usr/bin/env bash
# Floorplan check test: the check passes on the placed design and fails on four broken copies and on a
# change file that releases a spare without using it. Judged as a routed design, a copy grown to 53.0%
# utilization passes, and copies at 53.9%, 53.55% and 52.45% fail.
set -u

odb=${1:-build/cabourg_cre/results/3_4_dplace.odb}
root=$(cd "$(dirname "$0")/.." && pwd)
check="$root/scripts/check_floorplan.py"
settings="$root/flow/settings.mk"
scratch=$(mktemp -d)
trap 'rm -rf "$scratch"' EXIT
failures=0

run_check() {
  openroad -python -no_init -no_splash -exit "$check" --odb "$1" --settings "$2" ${3:+"$3"} > "$scratch/log" 2>&1
}

expect() {
  local want=$1 what=$2 odb_file=$3 settings_file=$4 flag=${5:-}
  run_check "$odb_file" "$settings_file" "$flag"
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

# Take one spare out of its cluster, and move another by one site, in copies of the database
echo "== database with a cluster short of its XOR spare, and one with a spare moved"
cat > "$scratch/spares.py" <<'PY'
import sys
import odb

database = odb.dbDatabase.create()
odb.read_db(database, sys.argv[1])
block = database.getChip().getBlock()
if sys.argv[3] == "remove":
    inst = block.findInst("spare_c00_xor2")
    inst.setDoNotTouch(False)
    block.findNet("spare_c00_tie_low_net").setDoNotTouch(False)
    odb.dbInst.destroy(inst)
else:
    inst = block.findInst("spare_c00_nand2")
    inst.setDoNotTouch(False)
    inst.setPlacementStatus("PLACED")
    x, y = inst.getLocation()
    inst.setLocation(x + 54, y)
    inst.setPlacementStatus("FIRM")
    inst.setDoNotTouch(True)
odb.write_db(database, sys.argv[2])
PY
for change in remove move; do
  if ! openroad -python -no_init -no_splash -exit "$scratch/spares.py" "$odb" "$scratch/spares_$change.odb" $change \
      > "$scratch/spares.log" 2>&1; then
    echo "FAIL could not write the database with a spare changed ($change)"
    tail -5 "$scratch/spares.log"
    exit 1
  fi
done
expect fail "cluster without its XOR spare" "$scratch/spares_remove.odb" "$settings"
run_check "$scratch/spares_move.odb" "$settings" "--spares-from=$odb"
if [ $? -eq 1 ] && grep -q '^MISS no stage changed, moved or removed a spare' "$scratch/log"; then
  echo "ok   spare moved by one site: check exits 1"
  grep '^MISS' "$scratch/log" | sed 's/^/       /'
else
  echo "FAIL spare moved by one site: the check did not miss the moved spare"
  tail -5 "$scratch/log" | sed 's/^/       /'
  failures=$((failures + 1))
fi

# Release a spare in a change file that uses it nowhere
echo "== change file that releases spare_c00_bufx2 without using it"
printf 'spare spare_c00_bufx2\n' > "$scratch/idle_spare.txt"
run_check "$odb" "$settings" "--eco=$scratch/idle_spare.txt"
if [ $? -eq 1 ] && grep -q '^MISS every spare that the change releases drives a load' "$scratch/log"; then
  echo "ok   released spare without a load: check exits 1"
  grep '^MISS' "$scratch/log" | sed 's/^/       /'
else
  echo "FAIL released spare without a load: the check did not miss the idle spare"
  tail -5 "$scratch/log" | sed 's/^/       /'
  failures=$((failures + 1))
fi

# Grow copies of the database to a chosen utilization and judge them as routed designs
# The added cells stand on an existing cell, so that no other item of the check changes.
cat > "$scratch/grow.py" <<'PY'
import re
import sys
import odb

database = odb.dbDatabase.create()
odb.read_db(database, sys.argv[1])
target = float(sys.argv[3])
block = database.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
core = block.getCoreArea()
core_area = core.dx() / dbu * core.dy() / dbu
used = 0.0
anchor = None
for inst in block.getInsts():
    master = inst.getMaster()
    if re.match(r"^(FILLER|DECAP)", master.getName()):
        continue
    used += master.getWidth() / dbu * master.getHeight() / dbu
    if anchor is None and not master.isBlock():
        anchor = inst.getLocation()
spare = database.findMaster("BUFx2_ASAP7_75t_R")
area = spare.getWidth() / dbu * spare.getHeight() / dbu
count = round((target / 100.0 * core_area - used) / area)
if count < 0:
    sys.exit(f"the database already lies above {target}%")
for index in range(count):
    inst = odb.dbInst.create(block, spare, f"utilization_probe_{index}")
    inst.setLocation(*anchor)
    inst.setPlacementStatus("PLACED")
odb.write_db(database, sys.argv[2])
print(f"added {count} cells for {target}%")
PY
for target in 53.0 53.9 53.55 52.45; do
  echo "== database grown to $target% utilization, judged as routed"
  if ! openroad -python -no_init -no_splash -exit "$scratch/grow.py" "$odb" "$scratch/grown.odb" "$target" \
      > "$scratch/grow.log" 2>&1; then
    echo "FAIL could not write the database grown to $target%"
    tail -5 "$scratch/grow.log"
    exit 1
  fi
  if [ "$target" = 53.0 ]; then
    expect pass "routed at $target%" "$scratch/grown.odb" "$settings" --final
  else
    expect fail "routed at $target%" "$scratch/grown.odb" "$settings" --final
  fi
done

if [ $failures -ne 0 ]; then
  echo "FAIL: $failures cases"
  exit 1
fi
echo "PASS: the floorplan check passes the placed design and 53.0%, and fails the eight broken inputs"
