# Cases of the base-layer tests
# A test sets test_name, test_dir, release and python, defines run_case and sources this file.

# Check the inputs and clear the scratch folder
[ -f "$release" ] || { echo "$test_name: FAIL $release is missing"; exit 1; }
for variable in FLOW_HOME PDK_ROOT; do
  [ -n "${!variable:-}" ] || { echo "$test_name: FAIL $variable is not set"; exit 1; }
done
mkdir -p "$test_dir"
rm -f "$test_dir"/*.gds "$test_dir"/*.log "$test_dir"/*.layermap "$test_dir"/*.txt
started=$(date +%s)
status=0

# Write an edited copy of the release
edit() {
  local fault=$1
  echo "$test_name: writing the $fault copy"
  "$python" "$(dirname "${BASH_SOURCE[0]}")/edit_gds.py" "$fault" "$release" "$test_dir/$fault.gds" \
    "$FLOW_HOME/platforms/asap7/gds"
}

# Run one case and hold its verdict to the expected one
expect() {
  local verdict=$1 case_name=$2 pattern=$3
  shift 3
  local log=$test_dir/$case_name.log
  echo "$test_name: checking the $case_name case, expecting $verdict"
  local began=$(date +%s)
  run_case "$@" > "$log" 2>&1
  local code=$?
  echo "$test_name: $case_name took $(( $(date +%s) - began )) s, exit $code"
  if [ "$verdict" = PASS ] && [ $code -ne 0 ]; then
    grep 'FAIL' "$log" | head -5
    echo "$test_name: FAIL, the check failed the $case_name case (see $log)"
    status=1
  elif [ "$verdict" = FAIL ] && [ $code -eq 0 ]; then
    echo "$test_name: FAIL, the check passed the $case_name case (see $log)"
    status=1
  elif ! grep -E -- "$pattern" "$log"; then
    tail -5 "$log"
    echo "$test_name: FAIL, the $case_name case gave another result than expected (see $log)"
    status=1
  fi
}

# Report the verdict of the whole test
finish() {
  echo "$test_name: took $(( $(date +%s) - started )) s"
  if [ $status -ne 0 ]; then
    echo "$test_name: FAIL"
    exit 1
  fi
  echo "$test_name: PASS"
}
