#!/bin/bash
# Unit testbenches of the weighting: working-float operators, then whole buffers through
# mtse_weighting and mtse_output for each lane count. Uses Verilator with two threads.
set -u -o pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
out=${UNIT_OUT:-$root/build/unit/weighting}
kit=${PDK_ROOT:?PDK_ROOT is not set}/sky130A/libs.ref/sky130_fd_sc_hd/verilog
vectors=$out/vectors
operator_count=40000
case_count=8
passed=0
failed=0

cd "$root" || exit 1
for tool in verilator python3; do
  if ! command -v "$tool" > /dev/null; then
    echo "unit: $tool not found"
    echo "0 passed, 1 failed"
    exit 1
  fi
done
for file in "$kit/primitives.v" "$kit/sky130_fd_sc_hd.v"; do
  if [ ! -f "$file" ]; then
    echo "unit: kit model $file not found"
    echo "0 passed, 1 failed"
    exit 1
  fi
done

operators=(rtl/mtse_wf_mul.sv rtl/mtse_wf_add.sv rtl/mtse_wf_recip.sv rtl/mtse_leak_decode.sv)
weighting=("$kit/primitives.v" "$kit/sky130_fd_sc_hd.v" tb/macros/sky130_sram_2kbyte_1rw1r_32x512_8.v
           rtl/mtse_sram512.sv rtl/mtse_clock_gate.sv "${operators[@]}" rtl/mtse_wf_from_power.sv
           rtl/mtse_lane.sv rtl/mtse_weighting.sv rtl/mtse_output.sv)

# Record one bench run: it passes only if its last own line is BENCH PASS and nothing failed
record() {
  local name=$1
  local log=$2
  local last
  last=$(grep -v '^- ' "$log" 2> /dev/null | tail -n 1)
  if [ "$last" = "BENCH PASS" ] && ! grep -q -E "BENCH FAIL|%Error|ERROR" "$log"; then
    echo "unit: $name passed"
    passed=$((passed + 1))
  else
    echo "unit: $name FAILED, see $log"
    grep -v '^- ' "$log" 2> /dev/null | tail -n 5 | sed 's/^/  /'
    failed=$((failed + 1))
  fi
}

# Build a bench into its own folder
build() {
  local name=$1
  shift
  echo "unit: building $name"
  mkdir -p "$out/$name"
  if ! verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL -DUNIT_DELAY= \
      -Mdir "$out/$name" "$@" > "$out/$name.build.log" 2>&1; then
    echo "unit: $name did not build, see $out/$name.build.log"
    return 1
  fi
}

# Make the vectors from the reference model
echo "unit: making vectors in $vectors"
mkdir -p "$vectors"
if ! python3 tests/unit/make_operator_vectors.py --out "$vectors" --count "$operator_count" \
    || ! python3 tests/unit/make_weighting_vectors.py --out "$vectors/weighting.hex"; then
  echo "unit: vector generation failed"
  echo "0 passed, 1 failed"
  exit 1
fi

# Operators against the model; the reciprocal and the square take every mantissa
if build operators --top-module mtse_wf_tb "${operators[@]}" tests/unit/mtse_wf_tb.sv; then
  echo "unit: running operators"
  "$out/operators/Vmtse_wf_tb" +vectors="$vectors" +count="$operator_count" > "$out/operators.log" 2>&1
  grep -E "^operator bench" "$out/operators.log" | tail -n 1
  record operators "$out/operators.log"
else
  failed=$((failed + 1))
fi

# Whole buffers for each lane count, with their own spec_ready draws
for lanes in 1 2 3; do
  name=weighting_lanes$lanes
  if build "$name" --top-module mtse_weighting_tb -GLANES=$lanes "${weighting[@]}" tests/unit/mtse_weighting_tb.sv; then
    echo "unit: running $name"
    "$out/$name/Vmtse_weighting_tb" +vectors="$vectors/weighting.hex" +cases=$case_count +seed=$((lanes * 7)) \
      > "$out/$name.log" 2>&1
    grep -E "done after|errors" "$out/$name.log" | sed 's/^weighting bench: /  /'
    record "$name" "$out/$name.log"
  else
    failed=$((failed + 1))
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -eq 4 ]
