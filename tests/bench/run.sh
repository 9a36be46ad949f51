#!/bin/bash
# Build the testbench with Verilator and run every run of tests/bench/bench.json, or the runs given as arguments

set -u
cd "$(dirname "$0")/../.."
out=${BENCH_BUILD:-build/bench}
mkdir -p "$out/logs"

# Collect sources, runs and the clk period
python3 - "$@" > "$out/inputs.txt" <<'PY' || { echo "run.sh: cannot read design.json or tests/bench/bench.json"; exit 1; }
import glob, json, sys
design = json.load(open("design.json"))
bench = json.load(open("tests/bench/bench.json"))
cells = sorted(glob.glob("tests/bench/cells/*.sv"))
print("FILES " + " ".join(design["files"] + cells + bench["files"]))
print("TOP " + bench["top"])
print("TIMESCALE " + bench.get("timescale", "1ns/1ps"))
print("PERIOD %s" % design["clocks"][0]["period_ns"])
for entry in sys.argv[1:] or bench["plusargs"]:
    print("RUN " + entry)
PY
files=$(sed -n 's/^FILES //p' "$out/inputs.txt")
top=$(sed -n 's/^TOP //p' "$out/inputs.txt")
timescale=$(sed -n 's/^TIMESCALE //p' "$out/inputs.txt")
period=$(sed -n 's/^PERIOD //p' "$out/inputs.txt")

# Build
echo "run.sh: building $top"
if ! verilator --binary --timing -j 2 --timescale "$timescale" -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY \
    --x-initial unique --x-assign unique --top-module "$top" -o bench --Mdir "$out/obj" $files \
    > "$out/build.log" 2>&1; then
  grep -m 5 "%Error" "$out/build.log"
  echo "run.sh: build failed, see $out/build.log"
  exit 1
fi

# Run each entry and judge its log
failed=0
total=0
while read -r args; do
  name=$(echo "$args" | sed 's/^+//; s/ +/,/g; s/[^A-Za-z0-9=,.+_-]/_/g')
  log="$out/logs/$name.log"
  timeout 600 "$out/obj/bench" +verilator+seed+1 $args +period_ns="$period" > "$log" 2>&1
  code=$?
  seconds=$(sed -n 's/^- Verilator: cpu \([0-9.]*\) s.*/\1/p' "$log" | tail -n 1)
  seconds=${seconds:-0}
  total=$(echo "$total + $seconds" | bc)
  last=$(grep -v -E '^- |^FIGURE |^\s*$' "$log" | tail -n 1)
  if [ $code -ne 0 ] || grep -q -E 'BENCH FAIL|%Error|%Fatal|\$readmem file not found' "$log" || [ "$last" != "BENCH PASS" ]; then
    failed=$((failed + 1))
    printf "FAIL  %6.1f s  %s: %s\n" "$seconds" "$name" "$(grep -m 1 -E 'BENCH FAIL|%Error|%Fatal|readmem' "$log" || echo "last line: $last")"
  else
    printf "pass  %6.1f s  %s %s\n" "$seconds" "$name" "$(grep '^FIGURE' "$log" | grep -v 'FIGURE cycles' | tr '\n' ' ')"
  fi
done < <(sed -n 's/^RUN //p' "$out/inputs.txt")

printf "run.sh: %d failed, %.1f s of processor time for all runs\n" "$failed" "$total"
[ $failed -eq 0 ]
