#!/bin/bash
# Butterfly latency check under a changed limit

set -u
cd "$(dirname "$0")/.."

if [ $# -ne 2 ] || ! [[ $2 =~ ^[0-9]+$ ]]; then
  echo "usage: bash tests/butterfly_limit.sh unit|bench LIMIT"
  exit 2
fi
mode=$1
limit=$2
build=${BUTTERFLY_BUILD:-build/faults/butterfly}
mkdir -p "$build"

# Pick the testbench; both must pass at the specification's limit first
case $mode in
  unit)
    echo "butterfly_limit: building and running fft_tb at the limit of 10"
    if ! UNIT_BUILD="$build/unit" SEEDS=1 bash tests/unit/run_engine.sh fft; then
      echo "butterfly_limit: fft_tb fails at the limit of 10"
      exit 1
    fi
    run=("$build/unit/fft/obj/Vfft_tb" "+vectors=$build/unit/fft/seed1" "+verilator+seed+1")
    ;;
  bench)
    binary=${BENCH_BINARY:-build/bench/obj/bench}
    if [ ! -x "$binary" ]; then
      echo "butterfly_limit: no testbench at $binary (bash tests/bench/run.sh builds it)"
      exit 1
    fi
    run=("$binary" "+verilator+seed+1" "+test=workload" "+seed=1" "+period_ns=10.85")
    echo "butterfly_limit: running the workload at the limit of 10"
    if ! timeout 600 "${run[@]}" > "$build/bench_limit10.log" 2>&1 || ! grep -q '^BENCH PASS' "$build/bench_limit10.log"; then
      echo "butterfly_limit: the workload fails at the limit of 10, see $build/bench_limit10.log"
      exit 1
    fi
    if ! grep '^FIGURE butterfly_latency_cycles' "$build/bench_limit10.log"; then
      echo "butterfly_limit: the workload measured no butterfly, see $build/bench_limit10.log"
      exit 1
    fi
    ;;
  *)
    echo "butterfly_limit: unknown testbench $mode (unit or bench)"
    exit 2
    ;;
esac

# Run again with the changed limit and pass on its verdict
log="$build/${mode}_limit$limit.log"
echo "butterfly_limit: running $mode at the limit of $limit"
status=0
timeout 600 "${run[@]}" "+butterfly_limit=$limit" > "$log" 2>&1 || status=$?
grep -E '%Error|^FAIL|^BENCH|^PASS|^FIGURE' "$log" | head -5
if [ $status -ne 0 ] || grep -q -E '%Error|^FAIL|^BENCH FAIL' "$log"; then
  echo "butterfly_limit: $mode fails at the limit of $limit (exit $status)"
  exit 1
fi
echo "butterfly_limit: $mode passes at the limit of $limit"
