#!/bin/bash
# Power breakdown on bad inputs

set -u
cd "$(dirname "$0")/.."
run=${POWER_RUN_DIR:-build/signoff/mtse}
limits=${POWER_LIMITS:-signoff/mtse.limits.toml}
out=${FAULTS_DIR:-build/power-faults}
passed=0
failed=0
files="report.json power/instances.tsv power/power.tcl activity/activity.tcl layout/final.v layout/final.def"

# Stop when the run to break is missing, since nothing could then be shown
for file in $files; do
  if [ ! -r "$run/$file" ]; then
    echo "FAIL  inputs: $run/$file is missing (a whole sign-off run writes it)"
    exit 1
  fi
done
rm -rf "$out" && mkdir -p "$out"

breakdown() {
  python3 scripts/power_breakdown.py --limits "$limits" "$@"
}

# Link the run's files into a folder of its own, leaving out the one to be replaced
copy_run() {
  local folder=$1
  local replaced=$2
  mkdir -p "$folder/power" "$folder/activity" "$folder/layout"
  for file in $files "$run"/power/*.lib; do
    file=${file#"$run/"}
    if [ "$file" != "$replaced" ]; then
      ln -s "$(realpath "$run/$file")" "$folder/$file"
    fi
  done
}

# Expect the breakdown to fail, and on the fault that was put in
expect_failure_on() {
  local name=$1
  local reason=$2
  echo "power-faults: $name"
  if breakdown --run "$out/$name" > "$out/$name.log" 2>&1; then
    echo "FAIL  $name: the breakdown passed a bad input"
    failed=$((failed + 1))
  elif ! grep -q -E "$reason" "$out/$name.log"; then
    echo "FAIL  $name: the breakdown failed, but not on the fault, see $out/$name.log"
    failed=$((failed + 1))
  else
    echo "ok    $name: the breakdown failed as it should"
    passed=$((passed + 1))
  fi
}

# Check that the run as it stands reconciles
echo "power-faults: breaking down $run"
if breakdown --run "$run" > "$out/clean.log" 2>&1 && tail -n 1 "$out/clean.log" | grep -q 'power: PASS'; then
  echo "ok    clean: the run as it stands reconciles"
  passed=$((passed + 1))
else
  echo "FAIL  clean: the run as it stands does not reconcile, see $out/clean.log"
  failed=$((failed + 1))
fi

# Remove the line of one register that draws power
copy_run "$out/line_removed" power/instances.tsv
awk -F'\t' '!done && $1 ~ /^u_fft\./ && $2 ~ /dfxtp/ && $6 > 0 { done = 1; next } { print }' \
  "$run/power/instances.tsv" > "$out/line_removed/power/instances.tsv"
expect_failure_on line_removed '1 instances of the netlist have no line in power/instances.tsv'

# Raise the total of one line by a microwatt
copy_run "$out/total_changed" power/instances.tsv
awk -F'\t' 'BEGIN { OFS = "\t" } !done && $1 ~ /^u_weighting\./ && $6 > 0 { $6 = $6 + 1e-6; done = 1 } { print }' \
  "$run/power/instances.tsv" > "$out/total_changed/power/instances.tsv"
expect_failure_on total_changed 'internal, switching and leakage add up to'

# Spoil one number
copy_run "$out/unparsed_line" power/instances.tsv
awk -F'\t' 'BEGIN { OFS = "\t" } NR == 1000 { $4 = "n/a" } { print }' \
  "$run/power/instances.tsv" > "$out/unparsed_line/power/instances.tsv"
expect_failure_on unparsed_line 'instances.tsv, line 1000: cannot parse'

# Give one repair buffer a name that no group takes, in the table and the netlist alike
copy_run "$out/unknown_name" power/instances.tsv
rm "$out/unknown_name/layout/final.v"
buffer=$(awk -F'\t' '$1 ~ /^(rebuffer|load_slew|split|wire|fanout)[0-9]+$/ { print $1; exit }' "$run/power/instances.tsv")
if [ -z "$buffer" ]; then
  echo "FAIL  unknown_name: the run has no repair buffer to rename"
  failed=$((failed + 1))
fi
sed "s/^$buffer\t/stray_$buffer\t/" "$run/power/instances.tsv" > "$out/unknown_name/power/instances.tsv"
sed "s/ $buffer (/ stray_$buffer (/" "$run/layout/final.v" > "$out/unknown_name/layout/final.v"
expect_failure_on unknown_name "stray_$buffer .*no group for a top-level cell"

# Drop the activity of one SRAM clock pin
copy_run "$out/activity_missing" activity/activity.tcl
grep -v 'activity(u_fft_bank1\.u_macro\.clk1)' "$run/activity/activity.tcl" > "$out/activity_missing/activity/activity.tcl"
expect_failure_on activity_missing 'no figure for u_fft_bank1\.u_macro\.clk1'

# Double the clock energy of the first SRAM Liberty
library=$(ls "$run"/power/*.lib | head -n 1)
copy_run "$out/energy_doubled" "power/$(basename "$library")"
python3 - "$library" "$out/energy_doubled/power/$(basename "$library")" <<'PY'
import re
import sys
text = open(sys.argv[1]).read()
start = text.index("pin(clk0)")
end = text.index("timing()", start)
doubled = re.sub(r'values\("([0-9.e+-]+)"\)', lambda match: 'values("%e")' % (2 * float(match.group(1))), text[start:end])
open(sys.argv[2], "w").write(text[:start] + doubled + text[end:])
PY
expect_failure_on energy_doubled 'its clock pins draw .* more than its internal power'

# Raise the sign-off's power by 0.02 mW
copy_run "$out/power_raised" report.json
python3 - "$run/report.json" "$out/power_raised/report.json" <<'PY'
import json
import sys
report = json.load(open(sys.argv[1]))
report["figures"]["power_mw"] += 0.02
json.dump(report, open(sys.argv[2], "w"))
PY
expect_failure_on power_raised 'groups and allowance against power_mw: .* more than 0\.01 mW apart'

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
