#!/bin/bash
# Clock check against a limit that no tree meets
set -u -o pipefail

odb=${1:?usage: test_clock_check.sh DATABASE.odb}
objects=${OBJECTS:-$(dirname "$(dirname "$odb")")/objects}
project=${PROJECT_DIR:-$(cd "$(dirname "$0")/.." && pwd)}
log=$(mktemp)
trap 'rm -f "$log"' EXIT

echo "test_clock_check: $odb with the insertion limit at 1 ps"
env PROJECT_DIR="$project" OBJECTS="$objects" PLATFORM_FILE="$objects/platform.tcl" \
  CLOCK_CHECK_ODB="$odb" CLOCK_CHECK_CORNER=slow CLOCK_INSERTION_LIMIT=1 \
  openroad -no_init -no_splash -threads 8 -exit "$project/scripts/clock_check.tcl" > "$log" 2>&1
status=$?
grep -E '^(Insertion|Skew|FAIL|Clock check)' "$log"

# Expect a failure, and from the limit rather than from a crash
if [ "$status" -eq 0 ]; then
  echo "test_clock_check: FAIL, the check passed a 1 ps insertion limit"
  exit 1
fi
if ! grep -q '^FAIL insertion delay' "$log"; then
  echo "test_clock_check: FAIL, the check stopped without judging the insertion delay"
  exit 1
fi
echo "test_clock_check: PASS, the check failed as expected"
