#!/usr/bin/env bash
# View check on the written views and six broken copies
set -uo pipefail

if [ $# -ne 1 ]; then
  echo "usage: test_check_views.sh VIEWS_FOLDER"
  exit 2
fi
root=$(cd "$(dirname "$0")/.." && pwd)
views=$(cd "$1" && pwd) || exit 1
design=cabourg_cre
test_dir=$root/build/views_test
rm -rf "$test_dir"
mkdir -p "$test_dir"

# Pass the written views
echo "test_check_views: views in $views"
if ! python3 "$root/scripts/check_views.py" "$views" > "$test_dir/good.log" 2>&1; then
  tail -5 "$test_dir/good.log"
  echo "test_check_views: FAIL, the check failed on the written views (see $test_dir/good.log)"
  exit 1
fi
grep 'check_views: PASS' "$test_dir/good.log"

# Link a copy of the views, with one file replaced by a broken copy
broken_copy() {
  local fault=$1 file=$2
  local folder=$test_dir/$fault
  mkdir -p "$folder"
  for view in "$views"/*; do
    ln -s "$view" "$folder/$(basename "$view")"
  done
  rm "$folder/$file"
  echo "$folder"
}

status=0
expect_failure() {
  local fault=$1 folder=$2 expected=$3
  local log=$test_dir/$fault.log
  if python3 "$root/scripts/check_views.py" "$folder" > "$log" 2>&1; then
    echo "test_check_views: FAIL, the check passed the $fault views (see $log)"
    status=1
  elif ! grep -E "$expected" "$log"; then
    tail -5 "$log"
    echo "test_check_views: FAIL, the $fault views failed for another reason (see $log)"
    status=1
  else
    echo "test_check_views: the $fault views fail as expected"
  fi
}

# Drop the pin scan_out[7] from the LEF
folder=$(broken_copy lef-pin "$design.lef")
python3 - "$views/$design.lef" "$folder/$design.lef" <<'EOF' || exit 1
import re, sys
text, count = re.subn(r"^  PIN scan_out\[7\]\n.*?^  END scan_out\[7\]\n", "", open(sys.argv[1]).read(), flags=re.M | re.S)
assert count == 1, "no pin scan_out[7] in the LEF"
open(sys.argv[2], "w").write(text)
EOF
expect_failure lef-pin "$folder" 'LEF: port scan_out\[7\] is missing'

# Turn node_ready into an input in the fast function-mode model
folder=$(broken_copy lib-direction "${design}_func_fast.lib")
python3 - "$views/${design}_func_fast.lib" "$folder/${design}_func_fast.lib" <<'EOF' || exit 1
import re, sys
text, count = re.subn(r'(pin\("node_ready"\) \{\s*direction : )output;', r"\1input;", open(sys.argv[1]).read())
assert count == 1, "no output pin node_ready in the timing model"
open(sys.argv[2], "w").write(text)
EOF
expect_failure lib-direction "$folder" 'cabourg_cre_func_fast.lib: port node_ready is input'

# Give the fast corner the slow function-mode model, as a session with both corners loaded would
folder=$(broken_copy slow-as-fast "${design}_func_fast.lib")
sed 's/^library (cabourg_cre_func_slow)/library (cabourg_cre_func_fast)/' "$views/${design}_func_slow.lib" \
  > "$folder/${design}_func_fast.lib"
expect_failure slow-as-fast "$folder" 'func: fast clock-to-output is not below slow'

# Drop the setup arc of scan_in[3] from the slow shift-mode model
folder=$(broken_copy shift-arc "${design}_shift_slow.lib")
python3 - "$views/${design}_shift_slow.lib" "$folder/${design}_shift_slow.lib" <<'EOF' || exit 1
import re, sys
text = open(sys.argv[1]).read()
start = text.index('pin("scan_in[3]") {')
end = text.index("    pin(", start + 1)
arc = re.compile(r'^      timing\(\) \{\n        related_pin : "clk";\n        timing_type : setup_rising;\n.*?^      \}\n', re.M | re.S)
pin, count = arc.subn("", text[start:end])
assert count == 1, "no setup arc at scan_in[3] in the shift-mode model"
open(sys.argv[2], "w").write(text[:start] + pin + text[end:])
EOF
expect_failure shift-arc "$folder" 'cabourg_cre_shift_slow.lib: scan_in\[3\] has no setup_rising arc to clk'

# Drop the hold arc of scan_en from the fast shift-mode model
folder=$(broken_copy scan-enable-arc "${design}_shift_fast.lib")
python3 - "$views/${design}_shift_fast.lib" "$folder/${design}_shift_fast.lib" <<'EOF' || exit 1
import re, sys
text = open(sys.argv[1]).read()
start = text.index('pin("scan_en") {')
end = re.compile(r"^    (pin|bus)\(", re.M).search(text, start + 1).start()
arc = re.compile(r'^      timing\(\) \{\n        related_pin : "clk";\n        timing_type : hold_rising;\n.*?^      \}\n', re.M | re.S)
pin, count = arc.subn("", text[start:end])
assert count == 1, "no hold arc at scan_en in the shift-mode model"
open(sys.argv[2], "w").write(text[:start] + pin + text[end:])
EOF
expect_failure scan-enable-arc "$folder" 'cabourg_cre_shift_fast.lib: scan_en has no hold_rising arc to clk'

# Drop the RD row from the stage table
folder=$(broken_copy stage-row "${design}_stage_slack.txt")
grep -v '^RD ' "$views/${design}_stage_slack.txt" > "$folder/${design}_stage_slack.txt"
expect_failure stage-row "$folder" 'the stages are HDR NBR CTX BIN MUL1 MUL2 COST MIN RES, expected RD'

[ $status -eq 0 ] && echo "test_check_views: PASS"
exit $status
