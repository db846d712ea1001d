#!/bin/bash
# Power split against a limit that the run is over, and against a cut table
set -u -o pipefail

power_run=${POWER_RUN:?POWER_RUN must name a sign-off run}
objects=${OBJECTS:?OBJECTS must name the build objects}
project=$(cd "$(dirname "$0")/.." && pwd)
labels=$objects/power_labels.tsv
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
[ -f "$labels" ] || { echo "test_power_causes: FAIL $labels is missing, run make power-causes first"; exit 1; }

run() {
  python3 "$project/scripts/power_causes.py" --power "$1" --labels "$labels" \
    --limits "$project/signoff/cabourg_cre.limits.toml" "${@:2}" > "$work/log" 2>&1
}

# Expect the real run to pass without a limit
echo "test_power_causes: $power_run without a limit"
run "$power_run/power" || { tail -3 "$work/log"; echo "test_power_causes: FAIL on the real run"; exit 1; }

# Expect a limit of 1 mW to fail on the total
echo "test_power_causes: $power_run with a limit of 1 mW"
if run "$power_run/power" --max-mw 1; then
  echo "test_power_causes: FAIL, the split passed a limit of 1 mW"
  exit 1
fi
grep -q 'FAIL total power .* is over 1.00 mW' "$work/log" \
  || { tail -3 "$work/log"; echo "test_power_causes: FAIL for another reason than the limit"; exit 1; }

# Expect a table cut in the middle of a row to fail
echo "test_power_causes: a copy of the power table cut in a row"
mkdir -p "$work/run/power" "$work/run/activity"
cp "$power_run"/power/macro*.lib "$work/run/power/"
cp "$power_run/activity/activity.tcl" "$work/run/activity/"
lines=$(wc -l < "$power_run/power/instances.tsv")
head -n $((lines / 2)) "$power_run/power/instances.tsv" > "$work/run/power/instances.tsv"
printf 'cut\tINVx1_ASAP7_75t_R\t0.0' >> "$work/run/power/instances.tsv"
if run "$work/run/power"; then
  echo "test_power_causes: FAIL, the split passed a cut table"
  exit 1
fi
grep -q 'FAIL .* has 3 fields' "$work/log" \
  || { tail -3 "$work/log"; echo "test_power_causes: FAIL for another reason than the cut row"; exit 1; }
echo "test_power_causes: PASS, the split failed both broken inputs"
