#!/usr/bin/env bash
# Unit testbenches of capture, register port and sequencer

set -u -o pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${UNIT_BUILD:-$root/build/unit/control}
threads=${THREADS:-2}

# Benches to run and the folder of the synchronizer source
benches=${UNIT_BENCHES:-capture regs sequencer}
sync_dir=${UNIT_SYNC_DIR:-rtl}

cd "$root" || exit 1
mkdir -p "$build"

passed=0
failed=0

fail() {
  echo "FAIL $1"
  failed=$((failed + 1))
}

wanted() {
  [[ " $benches " == *" $1 "* ]]
}

# Lint the units with every warning on. The capture's assertions sample its asynchronous reset at
# the clock, and the register port synchronizes the clk domain's reset as the level that STATUS bit 4
# shows; the linter reports both as a reset used both ways.
expected=0
for unit in mtse_capture mtse_sequencer mtse_regs; do
  wanted "${unit#mtse_}" || continue
  expected=$((expected + 1))
  echo "lint $unit"
  waivers=()
  if [ "$unit" = mtse_capture ] || [ "$unit" = mtse_regs ]; then
    waivers=(-Wno-SYNCASYNCNET)
  fi
  if verilator --lint-only -Wall "${waivers[@]}" --top-module "$unit" "rtl/$unit.sv" "$sync_dir/mtse_sync.sv" rtl/mtse_clock_gate.sv \
       tests/unit/cells/*.v > "$build/$unit.lint.log" 2>&1; then
    passed=$((passed + 1))
  else
    sed -n '1,20p' "$build/$unit.lint.log"
    fail "lint $unit"
  fi
done

# Draw the capture vectors from the reference
if wanted capture; then
  echo "capture vectors"
  if ! python3 tests/unit/make_capture_vectors.py "$build/vectors"; then
    fail "capture vectors"
  fi
fi

# Build one bench; the kit cells come from behavioural models
build_bench() {
  local name=$1
  shift
  echo "build mtse_${name}_tb"
  rm -rf "${build:?}/$name"
  if ! verilator --binary --timing -j "$threads" -Wno-fatal -Wno-lint -Wno-style \
         --top-module "mtse_${name}_tb" -Mdir "$build/$name" "tests/unit/mtse_${name}_tb.sv" "$@" \
         tests/unit/cells/*.v > "$build/$name.build.log" 2>&1; then
    tail -20 "$build/$name.build.log"
    fail "build mtse_${name}_tb"
    return 1
  fi
}

# Run one bench; it passes on a PASS line and no FAIL line
run_bench() {
  local name=$1
  local label=$2
  shift 2
  local log="$build/$label.log"
  echo "run $label"
  if ! timeout 600 "$build/$name/Vmtse_${name}_tb" "$@" > "$log" 2>&1; then
    tail -20 "$log"
    fail "$label (exit code)"
    return
  fi
  grep -v '^- ' "$log" | grep -v '^PASS\|^FAIL' | sed 's/^/  /'
  if grep -q '^FAIL' "$log" || ! grep -q '^PASS' "$log"; then
    grep '^FAIL' "$log" | head -20
    fail "$label"
  else
    passed=$((passed + 1))
  fi
}

if wanted capture; then
  expected=$((expected + 3))
  if build_bench capture rtl/mtse_capture.sv rtl/mtse_clock_gate.sv rtl/mtse_sram512.sv \
       rtl/mtse_sram256.sv tb/macros/*.v; then
    for case_name in paced burst mixed; do
      run_bench capture "capture_$case_name" "+case=$case_name" "+vectors=$build/vectors"
    done
  fi
fi

if wanted regs; then
  expected=$((expected + 2))
  if build_bench regs rtl/mtse_regs.sv "$sync_dir/mtse_sync.sv" rtl/mtse_reset_sync.sv rtl/mtse_sram512.sv \
       rtl/mtse_clock_gate.sv tb/macros/*.v; then
    run_bench regs regs
    run_bench regs regs_phase "+cfg_offset=13.7"
  fi
fi

if wanted sequencer; then
  expected=$((expected + 1))
  if build_bench sequencer rtl/mtse_sequencer.sv; then
    run_bench sequencer sequencer
  fi
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -eq "$expected" ]
