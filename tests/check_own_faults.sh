#!/bin/bash
# Each own check must fail on a bad input

set -u
cd "$(dirname "$0")/.."
out=build/faults
rm -rf "$out" && mkdir -p "$out"
passed=0
failed=0

# Expect a command to fail; report it either way
expect_failure() {
  local name=$1
  shift
  if "$@" > "$out/$name.log" 2>&1; then
    echo "FAIL  $name: the check passed a bad input"
    failed=$((failed + 1))
  else
    echo "ok    $name: the check failed as it should"
    passed=$((passed + 1))
  fi
}

# Truncate a Liberty file in the middle of a cell group
kit=${PDK_ROOT:-/opt/pdk}/sky130A/libs.ref/sky130_fd_sc_hd
head -n 4000 "$kit/lib/sky130_fd_sc_hd__ss_100C_1v60.lib" > "$out/truncated.lib"
expect_failure approved_cells_truncated python3 scripts/approved_cells.py --lib "$out/truncated.lib" --out "$out/cells"

# Break one rounding of the reference model
expect_failure model_rounding python3 model/selftest.py --perturb mul

# Change one expected value of a case
mkdir -p "$out/cases"
cp -r tests/cases/short "$out/cases/short"
python3 - "$out/cases/short/spectra.hex" <<'PY'
import sys
path = sys.argv[1]
lines = open(path).read().splitlines()
for index, line in enumerate(lines):
    if line and not line.startswith("//"):
        lines[index + 100] = "%08x" % (int(lines[index + 100], 16) ^ 1)
        break
open(path, "w").write("\n".join(lines) + "\n")
PY
expect_failure model_case python3 model/mtse_model.py "$out/cases/short"

# Run the testbench on the changed case
if ! bash tests/bench/run.sh > "$out/bench_build.log" 2>&1; then
  echo "FAIL  bench: the testbench does not pass on the real cases, see $out/bench_build.log"
  failed=$((failed + 1))
fi
bench_case() {
  build/bench/obj/bench +test=cases +cases=short +cases_dir="$out/cases" +seed=2 +period_ns=13.02 > "$out/bench_case.out" 2>&1
  ! grep -q 'BENCH FAIL' "$out/bench_case.out" && [ "$(grep -v '^- ' "$out/bench_case.out" | tail -n 1)" = "BENCH PASS" ]
}
expect_failure bench_case bench_case

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
