#!/usr/bin/env bash
# Four-state reset check on a good and two broken netlists
set -uo pipefail

if [ $# -ne 1 ]; then
  echo "usage: test_netlist_xcheck.sh NETLIST.v|DATABASE.odb"
  exit 2
fi
root=$(cd "$(dirname "$0")/.." && pwd)
test_dir=$root/build/tb/xcheck/test
rm -rf "$test_dir"
mkdir -p "$test_dir"

# Pass the real netlist
echo "test_netlist_xcheck: four-state run on $1"
if ! "$root/tb/xcheck.sh" "$1" > "$test_dir/good.log" 2>&1; then
  tail -5 "$test_dir/good.log"
  echo "test_netlist_xcheck: FAIL, the check failed on the real netlist (see $test_dir/good.log)"
  exit 1
fi
grep -E '^(xcheck: PASS|[0-9]+ edges checked)' "$test_dir/good.log"
case $1 in
  *.odb) netlist=$root/build/tb/xcheck/netlist/$(basename "${1%.odb}")/$(basename "${1%.odb}").v ;;
  *) netlist=$1 ;;
esac

# Expect each broken copy to fail in simulation
status=0
for fault in open-reset hold-valid; do
  broken=$test_dir/${fault//-/_}.v
  python3 "$root/scripts/xcheck_break.py" "$netlist" "$broken" --fault "$fault" || exit 1
  log=$test_dir/${fault//-/_}.log
  if "$root/tb/xcheck.sh" "$broken" > "$log" 2>&1; then
    echo "test_netlist_xcheck: FAIL, the check passed the $fault netlist (see $log)"
    status=1
  elif ! grep -q '^XCHECK FAIL' "$log"; then
    tail -5 "$log"
    echo "test_netlist_xcheck: FAIL, the $fault netlist failed before its simulation ended (see $log)"
    status=1
  else
    grep -E '^(stopped after|[0-9]+ edges checked)' "$log"
    echo "test_netlist_xcheck: the $fault netlist fails as expected"
  fi
done

[ $status -eq 0 ] && echo "test_netlist_xcheck: PASS"
exit $status
