#!/bin/bash
# Timing model check on bad models

set -u
cd "$(dirname "$0")/.."
out=${MODEL_FAULTS_DIR:-build/model-faults}
corner=ss_100C_1v60
passed=0
failed=0

# Find the check's inputs as make sees them; the arguments, if any, are make variables for every call
inputs=$(make -s --no-print-directory model-check-inputs "$@") || { echo "FAIL  inputs: make cannot name the model check's inputs"; exit 1; }
input() { echo "$inputs" | sed -n "s/^$1 //p"; }
model=$(input lib_dir)/mtse_$corner.lib
for file in "$(input netlist)" "$(input lef)" "$model" "$(input spef_dir)/mtse_$corner.spef" "$(input shift_sdc)"; do
  if [ ! -r "$file" ]; then
    echo "FAIL  inputs: cannot read $file (make handoff)"
    exit 1
  fi
done
rm -rf "$out/cases" && mkdir -p "$out/cases"

# Run the check of one corner on a case's inputs; the flat timing is shared by every case
check() {
  local name=$1
  shift
  make --no-print-directory "$out/cases/$name/$corner/passed" "$@" \
    MODEL_CHECK_DIR="$out/cases/$name" MODEL_CHECK_FLAT_DIR="$out/flat" MODEL_CHECK_CORNERS=$corner
}

# Expect the check to fail, and on the fault that was put in
expect_failure_on() {
  local name=$1
  local reason=$2
  shift 2
  if check "$name" "$@" > "$out/$name.log" 2>&1; then
    echo "FAIL  $name: the check passed a bad model"
    failed=$((failed + 1))
  elif ! grep -q -E "$reason" "$out/$name.log"; then
    echo "FAIL  $name: the check failed, but not on the fault, see $out/$name.log"
    failed=$((failed + 1))
  else
    echo "ok    $name: the check failed as it should"
    passed=$((passed + 1))
  fi
}

# Write a copy of the model with one change
edit_model() {
  local name=$1
  local change=$2
  mkdir -p "$out/cases/$name/lib"
  python3 - "$model" "$out/cases/$name/lib/mtse_$corner.lib" "$change" <<'PY'
import re
import sys

source, target, change = sys.argv[1:4]
text = open(source).read()
kind, pin = change.split(":")

# Find the pin's group by its braces
start = text.index('pin("%s")' % pin)
depth = 0
for end in range(text.index("{", start), len(text)):
    depth += {"{": 1, "}": -1}.get(text[end], 0)
    if depth == 0:
        break
group = text[start:end + 1]

def scale_values(block, scale=1.0, offset=0.0):
    number = lambda match: "%.5f" % (float(match.group(0)) * scale + offset)
    table = lambda match: re.sub(r"-?[0-9]+\.?[0-9]*(?:e-?[0-9]+)?", number, match.group(0))
    return re.sub(r"values\(.*?\);", table, block, flags=re.S)

def timing_groups(block, timing_type):
    groups = re.finditer(r"      timing\(\) \{.*?\n      \}", block, re.S)
    return [group for group in groups if "timing_type : %s;" % timing_type in group.group(0)]

found = False
if kind == "slow_output":
    # Scale the clock-to-output delays by 0.8, transitions unchanged
    for timing in reversed(timing_groups(group, "rising_edge")):
        block = re.sub(r"(cell_(?:rise|fall)\([^)]*\) \{.*?\})", lambda m: scale_values(m.group(1), 0.8), timing.group(0), flags=re.S)
        group = group[:timing.start()] + block + group[timing.end():]
        found = True
elif kind == "low_setup":
    # Lower the setup constraint by 0.2 ns
    for timing in reversed(timing_groups(group, "setup_rising")):
        block = scale_values(timing.group(0), 1.0, -0.2)
        group = group[:timing.start()] + block + group[timing.end():]
        found = True
elif kind == "no_hold":
    # Leave out the hold constraint
    for timing in reversed(timing_groups(group, "hold_rising")):
        group = group[:timing.start()] + group[timing.end():]
        found = True
if not found:
    sys.exit("no %s arc to change on %s" % (kind, pin))
open(target, "w").write(text[:start] + group + text[end + 1:])
print("%s on %s" % (kind, pin))
PY
}

# The real model, whose port arcs must all pass
check real "$@" > "$out/real.log" 2>&1
if ! grep -q "^model check $corner: " "$out/real.log"; then
  echo "FAIL  real: the check did not run, see $out/real.log"
  failed=$((failed + 1))
elif grep -q -E '^FAIL .* (setup|hold|output (max|min)) ' "$out/real.log"; then
  echo "FAIL  real: the real model fails on a port arc, see $out/real.log"
  failed=$((failed + 1))
else
  echo "ok    real: no port arc of the real model fails"
  passed=$((passed + 1))
fi

# An output whose clock-to-output delay is a fifth short
edit_model slow_output "slow_output:spec_value[5]" > /dev/null || failed=$((failed + 1))
expect_failure_on slow_output 'FAIL spec_value\[5\] output max clk rise: the model is optimistic' \
  "$@" MODEL_CHECK_LIB_DIR="$out/cases/slow_output/lib"

# An input whose setup constraint is 0.2 ns too low
edit_model low_setup "low_setup:smp_i[3]" > /dev/null || failed=$((failed + 1))
expect_failure_on low_setup 'FAIL smp_i\[3\] setup clk rise: the model is optimistic' \
  "$@" MODEL_CHECK_LIB_DIR="$out/cases/low_setup/lib"

# An input without its hold constraint
edit_model no_hold "no_hold:cfg_write" > /dev/null || failed=$((failed + 1))
expect_failure_on no_hold 'FAIL cfg_write hold cfg_clk rise: the model has no arc' \
  "$@" MODEL_CHECK_LIB_DIR="$out/cases/no_hold/lib"

# No model at all, and a model cut off in the middle of its cell
mkdir -p "$out/cases/missing/lib" "$out/cases/truncated/lib"
expect_failure_on missing "No rule to make target .*/missing/$corner/passed" \
  "$@" MODEL_CHECK_LIB_DIR="$out/cases/missing/lib"
head -n 3000 "$model" > "$out/cases/truncated/lib/mtse_$corner.lib"
expect_failure_on truncated 'model check: ERROR .*mtse_ss_100C_1v60\.lib' \
  "$@" MODEL_CHECK_LIB_DIR="$out/cases/truncated/lib"

# An exception that the check cannot place
mkdir -p "$out/cases/unparsed"
{ cat "$(input shift_sdc)"; echo "set_clock_groups -asynchronous -group scan_clk -group scan_cfg_clk"; } > "$out/cases/unparsed/shift.sdc"
expect_failure_on unparsed 'cannot tell what the model keeps' \
  "$@" MODEL_CHECK_SHIFT_SDC="$out/cases/unparsed/shift.sdc"

echo "model faults: $passed passed, $failed failed"
[ $failed -eq 0 ]
