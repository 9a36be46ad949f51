#!/bin/bash
# Area breakdown on bad inputs

set -u
cd "$(dirname "$0")/.."
layout=${LAYOUT_DIR:-build/layout}
synth_area=${SYNTH_AREA:-build/synth/area.txt}
report=${SIGNOFF_REPORT:-build/signoff/mtse/report.json}
views=${VIEWS_DIR:-build/views}
out=${FAULTS_DIR:-build/area_faults}
stages=${AREA_STAGES:-floorplan pdn taps scan_swap spares global_place scan_stitch place cts post_cts route final}
passed=0
failed=0

# Stop when the layout to break is missing, since nothing could then be shown; older layouts have no spares stage
for file in "$synth_area" "$report" $(for stage in $stages; do [ "$stage" = spares ] || echo "$layout/$stage.def"; done); do
  if [ ! -r "$file" ]; then
    echo "FAIL  inputs: $file is missing (make final, then a sign-off run)"
    exit 1
  fi
done
rm -rf "$out" && mkdir -p "$out"

breakdown() {
  python3 scripts/area_breakdown.py --views "$views" --stages "$(echo $stages | tr ' ' ,)" "$@"
}

# Expect a command to fail, and on the fault that was put in
expect_failure_on() {
  local name=$1
  local reason=$2
  shift 2
  if "$@" > "$out/$name.log" 2>&1; then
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

# Link the stage DEFs into a folder of their own, leaving out the one named
link_stages() {
  local folder=$1
  local left_out=$2
  mkdir -p "$folder"
  for stage in $stages; do
    if [ "$stage" != "$left_out" ] && [ -e "$layout/$stage.def" ]; then
      ln -s "$(realpath "$layout/$stage.def")" "$folder/$stage.def"
    fi
  done
}

# Check that the inputs as they stand reconcile
echo "area: breaking down $layout"
if breakdown --layout "$layout" --synth-area "$synth_area" --report "$report" > "$out/clean.log" 2>&1 \
    && tail -n 1 "$out/clean.log" | grep -q 'area: PASS'; then
  echo "ok    clean: the layout as built reconciles"
  passed=$((passed + 1))
else
  echo "FAIL  clean: the layout as built does not reconcile, see $out/clean.log"
  failed=$((failed + 1))
fi

# Leave out the clock tree stage
link_stages "$out/missing" cts
expect_failure_on stage_missing 'cannot read .*cts\.def' \
  breakdown --layout "$out/missing" --synth-area "$synth_area" --report "$report"

# Give one buffer of the clock tree stage a master that no LEF has
link_stages "$out/unknown" cts
sed '0,/ sky130_fd_sc_hd__buf_2 /s// sky130_fd_sc_hd__buf_99 /' "$layout/cts.def" > "$out/unknown/cts.def"
expect_failure_on unknown_master 'cts\.def: 1 instances of an unknown master, such as .*sky130_fd_sc_hd__buf_99' \
  breakdown --layout "$out/unknown" --synth-area "$synth_area" --report "$report"

# Cut the placement stage inside its components
link_stages "$out/cut" place
awk '/^COMPONENTS/ { inside = 1 } inside && ++count > 20000 { exit } { print }' "$layout/place.def" > "$out/cut/place.def"
expect_failure_on stage_cut 'place\.def has no END COMPONENTS' \
  breakdown --layout "$out/cut" --synth-area "$synth_area" --report "$report"

# Raise the sign-off's figure by a hundredth
python3 - "$report" "$out/report.json" <<'PY'
import json
import sys
report = json.load(open(sys.argv[1]))
report["figures"]["cell_area_um2"] *= 1.01
json.dump(report, open(sys.argv[2], "w"))
PY
expect_failure_on signoff_off 'does not reconcile with the sign-off' \
  breakdown --layout "$layout" --synth-area "$synth_area" --report "$out/report.json"

# Give a synthesis report of another netlist
sed -E 's/^(standard cells as synthesized +)[0-9.]+/\1350000.0/' "$synth_area" > "$out/area.txt"
expect_failure_on synthesis_stale 'does not hold the synthesized netlist' \
  breakdown --layout "$layout" --synth-area "$out/area.txt" --report "$report"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
