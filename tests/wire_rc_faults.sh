#!/bin/bash
# The wire RC fit must fail on bad inputs

set -u
cd "$(dirname "$0")/.."
out=${FAULTS_DIR:-build/wire_rc_faults}
rm -rf "$out" && mkdir -p "$out"
passed=0
failed=0

layout_def=${WIRE_RC_DEF:-build/layout/final.def}
parasitics=${WIRE_RC_PARASITICS:-build/signoff/mtse/parasitics}
spef=$parasitics/ss_100C_1v60.spef
platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/sky130hd
if [ ! -r "$layout_def" ] || [ ! -r "$spef" ]; then
  if [ "${REQUIRE_LAYOUT:-0}" = 1 ]; then
    echo "FAIL  wire rc: $layout_def or $spef is missing"
    exit 1
  fi
  echo "skip  wire rc: $layout_def or $spef is missing (make signoff)"
  exit 0
fi

# Run the fit on a DEF and a slow-corner SPEF
fit() {
  python3 scripts/derive_wire_rc.py --def "$1" --spef "slow=$2" --tech-lef "$platform/lef/sky130_fd_sc_hd.tlef" \
    --stock "$platform/setRC.tcl" --out "$out/wire_rc.tcl"
}

# Expect a command to fail, and on the fault that was put in
expect_failure_on() {
  local name=$1
  local reason=$2
  shift 2
  if "$@" > "$out/$name.log" 2>&1; then
    echo "FAIL  $name: the fit passed a bad input"
    failed=$((failed + 1))
  elif ! grep -q -E "$reason" "$out/$name.log"; then
    echo "FAIL  $name: the fit failed, but not on the fault, see $out/$name.log"
    failed=$((failed + 1))
  else
    echo "ok    $name: the fit failed as it should"
    passed=$((passed + 1))
  fi
}

# Fit the real inputs first, so that each failure below is the fault's
if fit "$layout_def" "$spef" > "$out/good.log" 2>&1; then
  echo "ok    good: the fit passes on $layout_def and $spef"
  passed=$((passed + 1))
else
  echo "FAIL  good: the fit fails on the real inputs, see $out/good.log"
  failed=$((failed + 1))
fi

# Rename every net in the SPEF's name map that starts with u_fft
sed -E 's/^(\*[0-9]+ )u_fft/\1u_fast/' "$spef" > "$out/renamed.spef"
expect_failure_on spef_renamed 'routed nets of the DEF have no D_NET and [1-9][0-9]* D_NETs name no net' \
  fit "$layout_def" "$out/renamed.spef"

# Cut the SPEF off in the middle of its nets
head -n "$(( $(wc -l < "$spef") * 2 / 3 ))" "$spef" > "$out/truncated.spef"
expect_failure_on spef_truncated 'ends inside net|have no D_NET' fit "$layout_def" "$out/truncated.spef"

# Cut the DEF off in its NETS section
head -n "$(( $(wc -l < "$layout_def") - 1000 ))" "$layout_def" > "$out/truncated.def"
expect_failure_on def_truncated 'ends inside its NETS section' fit "$out/truncated.def" "$spef"

# Triple the capacitance of every other net, which no per-layer value can fit
awk '
  /^\*D_NET/ { odd = !odd; if (odd) { $3 = $3 * 3 } }
  /^\*CAP/ { cap = 1; print; next }
  /^\*(RES|END|CONN)/ { cap = 0 }
  cap && odd && NF >= 3 { $NF = $NF * 3 }
  { print }
' "$spef" > "$out/noisy.spef"
expect_failure_on spef_noisy 'capacitance: R\^2 [0-9.]+ is under' fit "$layout_def" "$out/noisy.spef"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
