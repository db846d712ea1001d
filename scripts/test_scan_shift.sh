#!/usr/bin/env bash
# Scan shift check on a good and two broken netlists
set -uo pipefail

if [ $# -ne 1 ]; then
  echo "usage: test_scan_shift.sh NETLIST.v|DATABASE.odb"
  exit 2
fi
root=$(cd "$(dirname "$0")/.." && pwd)
scan_root=${SCAN_WORK:-$root/build/scan}
test_dir=$scan_root/test
mkdir -p "$test_dir"

# Pass the real netlist
echo "test_scan_shift: scan shift on $1"
if ! "$root/scripts/scan_shift.sh" "$1" > "$test_dir/good.log" 2>&1; then
  tail -5 "$test_dir/good.log"
  echo "test_scan_shift: FAIL, the check failed on the real netlist (see $test_dir/good.log)"
  exit 1
fi
grep -E '^(scan_shift_tb: chain|SCAN SHIFT|scan_shift: PASS)' "$test_dir/good.log"
case $1 in
  *.odb) netlist=$scan_root/$(basename "${1%.odb}").v ;;
  *) netlist=$1 ;;
esac

# Expect each broken copy to fail at its own step
# A swap of two scan inputs breaks the chain order, which the trace must catch. A scan enable tied low
# leaves the chain traceable, so only the simulation can catch it.
status=0
for fault in swap-si tie-se; do
  broken=$test_dir/scan_${fault//-/_}.v
  python3 "$root/scripts/scan_break.py" "$netlist" "$broken" --fault "$fault" || exit 1
  case $fault in
    swap-si) expected='^scan_chains: FAIL' ;;
    tie-se) expected='^SCAN SHIFT FAIL' ;;
  esac
  log=$test_dir/scan_${fault//-/_}.log
  if "$root/scripts/scan_shift.sh" "$broken" > "$log" 2>&1; then
    echo "test_scan_shift: FAIL, the check passed the $fault netlist (see $log)"
    status=1
  elif ! grep -E "$expected" "$log"; then
    tail -5 "$log"
    echo "test_scan_shift: FAIL, the $fault netlist failed for another reason (see $log)"
    status=1
  else
    echo "test_scan_shift: the $fault netlist fails as expected"
  fi
done

[ $status -eq 0 ] && echo "test_scan_shift: PASS"
exit $status
