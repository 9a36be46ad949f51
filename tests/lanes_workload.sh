#!/bin/bash
# Testbench workload at one, two and three weighting lanes

set -u -o pipefail
cd "$(dirname "$0")/.."
out=${LANES_OUT:-build/lanes}
period=${PERIOD_NS:-10.85}

command -v verilator > /dev/null || { echo "lanes: verilator not found"; exit 1; }
sources=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') \
  || { echo "lanes: cannot read the sources from design.json"; exit 1; }

failed=0
for lanes in ${LANES_LIST:-1 2 3}; do
  work=$out/lanes-$lanes
  rm -rf "$work"
  mkdir -p "$work/rtl"

  # Copy the top level with its lane count changed, since the testbench sets no parameter
  sed "s/parameter int LANES = [0-9]\+/parameter int LANES = $lanes/" rtl/mtse.sv > "$work/rtl/mtse.sv"
  if ! grep -q "parameter int LANES = $lanes\$" "$work/rtl/mtse.sv"; then
    echo "lanes: no LANES parameter in rtl/mtse.sv"
    exit 1
  fi
  files=()
  for file in $sources; do
    if [ "$file" = rtl/mtse.sv ]; then files+=("$work/rtl/mtse.sv"); else files+=("$file"); fi
  done

  echo "lanes: building the testbench at LANES = $lanes"
  if ! verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --x-initial unique --x-assign unique \
      --top-module mtse_tb -Mdir "$work/obj" -Itb/macros "${files[@]}" tests/unit/cells/*.v tb/macros/*.v tb/mtse_tb.sv \
      > "$work/build.log" 2>&1; then
    echo "lanes: LANES = $lanes does not build, see $work/build.log"
    failed=1
    continue
  fi
  "$work/obj/Vmtse_tb" +verilator+seed+1 +test=workload +seed=1 "+period_ns=$period" > "$work/workload.log" 2>&1
  interval=$(awk '$2 == "spectrum_interval_cycles" {print $3}' "$work/workload.log")
  latency=$(awk '$2 == "spectrum_latency_cycles" {print $3}' "$work/workload.log")
  butterfly=$(awk '$2 == "butterfly_latency_cycles" {print $3}' "$work/workload.log")
  if [ "$(tail -n 20 "$work/workload.log" | grep -c '^BENCH PASS')" -ne 1 ] || grep -q 'BENCH FAIL\|%Error' "$work/workload.log" \
      || [ -z "$interval" ] || [ -z "$latency" ] || [ -z "$butterfly" ]; then
    echo "lanes: LANES = $lanes fails the workload, see $work/workload.log"
    failed=1
    continue
  fi
  echo "lanes: LANES = $lanes passes: interval $interval, latency $latency, butterfly $butterfly cycles"
done

[ "$failed" -eq 0 ] || { echo "lanes: FAILED"; exit 1; }
echo "lanes: all passed"
