#!/usr/bin/env bash
# Capture and eigenspectrum assertions on broken copies of the RTL

set -u -o pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
threads=${THREADS:-2}
cd "$root" || exit 1

work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

passed=0
failed=0

fail() {
  echo "FAIL $1"
  failed=$((failed + 1))
}

# Draw the vectors once
echo "vectors"
if ! python3 tests/unit/make_capture_vectors.py "$work/vectors" > "$work/vectors.log" 2>&1 \
   || ! python3 tests/unit/make_engine_vectors.py power "$work/vectors" --count 3 --seed 1 >> "$work/vectors.log" 2>&1; then
  cat "$work/vectors.log"
  echo "capture_assertions: no vectors"
  exit 1
fi

# Copy the RTL and apply one edit; an edit that matches nothing fails the case
make_copy() {
  local name=$1
  local file=$2
  local pattern=$3
  local replacement=$4
  mkdir -p "$work/$name"
  cp -r rtl "$work/$name/rtl"
  if [ -n "$file" ]; then
    sed -i "s/$pattern/$replacement/" "$work/$name/rtl/$file"
    if cmp -s "rtl/$file" "$work/$name/rtl/$file"; then
      echo "  the edit of $file did not apply"
      return 1
    fi
  fi
}

# Build and run one unit bench on a copy, and keep its log
run_bench() {
  local name=$1
  local bench=$2
  local top
  local sources
  local arguments
  local rtl="$work/$name/rtl"
  case $bench in
    capture)
      top=mtse_capture_tb
      sources=(tests/unit/mtse_capture_tb.sv "$rtl/mtse_capture.sv" "$rtl/mtse_clock_gate.sv" "$rtl/mtse_sram512.sv"
               "$rtl/mtse_sram256.sv" tb/macros/*.v tests/unit/cells/*.v)
      arguments=(+case=paced "+vectors=$work/vectors")
      ;;
    power)
      top=power_tb
      sources=(tests/unit/power_tb.sv "$rtl/mtse_power.sv" "$rtl/mtse_power_bin.sv")
      arguments=("+vectors=$work/vectors")
      ;;
  esac
  if ! verilator --binary --timing -j "$threads" -Wno-fatal -Wno-lint -Wno-style --top-module "$top" \
         -Mdir "$work/$name/obj" "${sources[@]}" > "$work/$name/build.log" 2>&1; then
    tail -20 "$work/$name/build.log"
    return 1
  fi
  timeout 600 "$work/$name/obj/V$top" "${arguments[@]}" > "$work/$name/run.log" 2>&1
  return 0
}

# Pass where the bench passes and no assertion fires
check_clean() {
  local name=$1
  local bench=$2
  echo "unbroken RTL, $bench bench"
  if ! make_copy "$name" "" "" "" || ! run_bench "$name" "$bench"; then
    fail "$name: does not run"
    return
  fi
  if grep -q "Assertion failed" "$work/$name/run.log" || ! grep -q "^PASS" "$work/$name/run.log"; then
    grep -m 5 "Assertion failed\|^FAIL" "$work/$name/run.log"
    fail "$name: the unbroken RTL does not pass"
  else
    echo "  passes with no assertion fired"
    passed=$((passed + 1))
  fi
}

# Pass where the named assertion fires on the broken copy
check_fires() {
  local name=$1
  local bench=$2
  local label=$3
  local file=$4
  local pattern=$5
  local replacement=$6
  echo "$label, $bench bench: $name"
  if ! make_copy "$name" "$file" "$pattern" "$replacement" || ! run_bench "$name" "$bench"; then
    fail "$name: does not run"
    return
  fi
  if grep -q "Assertion failed in .*$label" "$work/$name/run.log"; then
    echo "  fires: $(grep -m 1 "Assertion failed in .*$label" "$work/$name/run.log")"
    passed=$((passed + 1))
  else
    tail -5 "$work/$name/run.log"
    fail "$name: $label does not fire"
  fi
}

check_clean clean_capture capture
check_clean clean_power power

# Leave the square stage out of the unit clock enable
check_fires capture_gate_gap capture capture_stages_in_step mtse_capture.sv \
  '| square_valid | square_first' '| square_first'

# Drop the sign of the I cross term from the high half
check_fires capture_cross_sign capture capture_power_in_step mtse_capture.sv \
  '{{9{i_cross\[15\]}}, i_cross\[15:7\]}' "{9'd0, i_cross[15:7]}"

# Write the eigenspectrum one stage early
check_fires power_early_write power power_writes_in_step mtse_power.sv \
  'if (valid_delay\[4\] \&\& pair' 'if (valid_delay[3] \&\& pair'

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -eq 5 ]
