#!/bin/bash
# Weighting and output assertions on broken copies of the RTL
set -u -o pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
out=${ASSERTION_OUT:-$root/build/assertions}
kit=${PDK_ROOT:?PDK_ROOT is not set}/sky130A/libs.ref/sky130_fd_sc_hd/verilog
case_count=2
passed=0
failed=0

cd "$root" || exit 1
for tool in verilator python3; do
  if ! command -v "$tool" > /dev/null; then
    echo "assertions: $tool not found"
    exit 1
  fi
done

sources=(rtl/mtse_sram512.sv rtl/mtse_clock_gate.sv rtl/mtse_wf_mul.sv rtl/mtse_wf_add.sv rtl/mtse_wf_recip.sv
         rtl/mtse_leak_decode.sv rtl/mtse_wf_from_power.sv rtl/mtse_lane.sv rtl/mtse_weighting.sv rtl/mtse_output.sv)

# Make the buffer cases from the reference model
rm -rf "$out"
mkdir -p "$out"
echo "assertions: making vectors in $out"
if ! python3 tests/unit/make_weighting_vectors.py --out "$out/weighting.hex"; then
  echo "assertions: vector generation failed"
  exit 1
fi

# Copy the RTL, break it with one sed edit, and run the weighting testbench at two lanes. An
# intact copy must pass with no assertion failed; a broken one must stop on the named assertion.
check() {
  local name=$1
  local file=$2
  local edit=$3
  local expected=$4
  local copy=$out/$name
  local log=$copy/run.log
  local line=""

  echo "assertions: $name"
  mkdir -p "$copy/rtl"
  cp "${sources[@]}" "$copy/rtl/"
  if [ -n "$file" ]; then
    sed -i "$edit" "$copy/rtl/$file"
    if cmp -s "rtl/$file" "$copy/rtl/$file"; then
      echo "assertions: $name FAILED, the edit changed nothing in $file"
      failed=$((failed + 1))
      return
    fi
    line=$(grep -n -F "${expected#*:}" "$copy/rtl/${expected%%:*}" 2> /dev/null | head -n 1 | cut -d: -f1)
  fi
  if ! verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL -DUNIT_DELAY= \
      --top-module mtse_weighting_tb -GLANES=2 -Mdir "$copy/obj" "$kit/primitives.v" "$kit/sky130_fd_sc_hd.v" \
      tb/macros/sky130_sram_2kbyte_1rw1r_32x512_8.v "${sources[@]/#rtl/$copy/rtl}" \
      tests/unit/mtse_weighting_tb.sv > "$copy/build.log" 2>&1; then
    echo "assertions: $name FAILED, the testbench did not build, see $copy/build.log"
    failed=$((failed + 1))
    return
  fi
  "$copy/obj/Vmtse_weighting_tb" +vectors="$out/weighting.hex" +cases=$case_count +seed=3 > "$log" 2>&1

  if [ -z "$file" ]; then
    if grep -q "Assertion failed" "$log" || [ "$(grep -v '^- ' "$log" | tail -n 1)" != "BENCH PASS" ]; then
      echo "assertions: $name FAILED, the intact RTL did not pass, see $log"
      failed=$((failed + 1))
    else
      echo "assertions: $name passed with no assertion failed"
      passed=$((passed + 1))
    fi
  elif [ -n "$line" ] && grep -q "${expected%%:*}:$line: Assertion failed" "$log"; then
    echo "assertions: $name stopped on ${expected%%:*}:$line as expected"
    passed=$((passed + 1))
  else
    echo "assertions: $name FAILED, no failure of '${expected#*:}' in $log"
    grep -E "Assertion failed|BENCH" "$log" | head -n 3 | sed 's/^/  /'
    failed=$((failed + 1))
  fi
}

check intact "" "" ""

# Wrap the positions one early, so that a bin comes round after six frames
check early_reissue mtse_weighting.sv "s/lead_position != 3'(POSITIONS - 1)/lead_position != 3'(POSITIONS - 2)/" \
  "mtse_weighting.sv:estimate_before_issue: assert"

# Shorten the read history by one step, out of step with the lane tags
check short_history mtse_weighting.sv "s/history_read\[1\] <= history_read\[0\];/history_read[1] <= request_read_q;/" \
  "mtse_weighting.sv:assert (history_read[2][tag_ram[3][lane]]);"

# Raise hold only when the FIFO is full, so that the late result finds no room
check late_hold mtse_output.sv "s/(DEPTH - LATE_RESULTS))/(DEPTH))/" \
  "mtse_output.sv:never_written_full: assert"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -eq 4 ]
