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
  build/bench/obj/bench +test=cases +cases=short +cases_dir="$out/cases" +seed=2 +period_ns=10.85 > "$out/bench_case.out" 2>&1
  ! grep -q 'BENCH FAIL' "$out/bench_case.out" && [ "$(grep -v '^- ' "$out/bench_case.out" | tail -n 1)" = "BENCH PASS" ]
}
expect_failure bench_case bench_case

# Expect a command to fail, and on the fault that was put in
expect_failure_on() {
  local name=$1
  local reason=$2
  shift 2
  if "$@" > "$out/$name.log" 2>&1; then
    echo "FAIL  $name: the check passed a bad input"
    failed=$((failed + 1))
  elif ! grep -q -E "$reason" "$out/$name.log"; then
    echo "FAIL  $name: the check failed, but not on the fault, see $out/$name.log"
    failed=$((failed + 1))
  else
    echo "ok    $name: the check failed as it should"
    passed=$((passed + 1))
  fi
}

# Lower the butterfly latency limit under the measured 8 cycles, in the FFT unit testbench and in the
# top-level testbench's memory model
expect_failure_on butterfly_unit 'fft_tb\.sv:[0-9]+: .*over the limit of 7' bash tests/butterfly_limit.sh unit 7
expect_failure_on butterfly_bench 'sky130_sram_1kbyte_1rw1r_32x256_8\.v:[0-9]+: .*over the limit of 7' \
  bash tests/butterfly_limit.sh bench 7

# Clock the first stage of the synchronizer without reset on the falling edge, in a copy, and run the
# register port's unit testbench on it. The top-level testbench passes it, because every
# acknowledge still arrives within its bounds.
mkdir -p "$out/sync_falling"
python3 - rtl/mtse_sync.sv "$out/sync_falling/mtse_sync.sv" <<'PY'
import sys
source, target = sys.argv[1:]
old = "u_stage1 (.CLK(clk), .D(data_in), .Q(stage1));"
text = open(source).read()
if text.count(old) != 1:
    sys.exit("%s: %d places match %r, not one" % (source, text.count(old), old))
open(target, "w").write(text.replace(old, "u_stage1 (.CLK(~clk), .D(data_in), .Q(stage1));"))
PY
expect_failure_on sync_stage1_falling \
  '^FAIL synchronizer u_transfer_request_sync: (data_out [01] after the edge|[1-9][0-9]* of [0-9]+ edges wrong)' \
  env UNIT_BENCHES=regs UNIT_SYNC_DIR="$out/sync_falling" UNIT_BUILD="$out/sync_falling/unit" \
  bash tests/unit/run_control.sh

# Run the SRAM port clock watch on a copy of the RTL with one change, which must match exactly once
gating_fault() {
  local name=$1
  local file=$2
  rm -rf "$out/$name" && mkdir -p "$out/$name"
  cp -r rtl "$out/$name/"
  python3 - "$out/$name/rtl/$file" "$3" "$4" <<'PY' || return 1
import sys
path, old, new = sys.argv[1:]
text = open(path).read()
if text.count(old) != 1:
    sys.exit("%s: %d places match %r, not one" % (path, text.count(old), old))
open(path, "w").write(text.replace(old, new))
PY
  make --no-print-directory gating-sim GATING_SOURCE="$out/$name" GATING_RTL_DIR="$out/$name/checks"
}

# Hold the port-0 gate of the 256x32 wrapper open, which only u_capture_ram1 uses, and gate port 0 of
# one FFT bank like the others
expect_failure_on gating_held_open 'memories checked from clk cycle [0-9]+, 1 failed: u_capture_ram1 port 0$' \
  gating_fault gating_held_open mtse_sram256.sv '.enable      (~p0_select_n),' ".enable      (1'b1),"
expect_failure_on gating_fft_port0 'memories checked from clk cycle [0-9]+, 1 failed: u_fft_bank1 port 0$' \
  gating_fault gating_fft_port0 mtse.sv ".GATE_PORT0(1'b0)) u_fft_bank1" ".GATE_PORT0(1'b1)) u_fft_bank1"

# Hold the register gate of the 32x256 wrapper open, which clocks u_capture_ram1's port-0 registers in
# every cycle. The testbench and the port clocks pass it.
expect_failure_on register_gate_held_open \
  'registers: .*u_capture_ram1\.u_register_clock_watch gated .*: FAIL$' \
  gating_fault register_gate_held_open mtse_sram256.sv '.enable      (p0_enable | ~p0_select_n | ~p0_follow_n),' \
  ".enable      (1'b1),"

# Hold the 32x256 wrapper's port-0 select low outside test mode, which clocks u_capture_ram1's macro
# and registers in every cycle. The testbench, the port clocks and the register clock edges pass it.
expect_failure_on select_held_low \
  'registers: .*u_capture_ram1\.u_register_clock_watch gated .* [1-9][0-9]* not after a request: FAIL$' \
  gating_fault select_held_low mtse_sram256.sv '      p0_select_n <= ~p0_enable;' "      p0_select_n <= 1'b0;"

# Let the even squarer follow the butterfly operands outside the unload. The testbench passes it,
# because only unload data are written.
expect_failure_on isolation_removed \
  'isolation: [1-9][0-9]* cycles with a nonzero squarer input outside the unload, 0 unload cycles with other data: FAIL$' \
  gating_fault isolation_removed mtse_power.sv "assign even_data = unload_valid ? unload_data0 : 32'd0;" \
  'assign even_data = unload_data0;'

# Read port 1 of both FFT banks in every cycle from the first after reset. The testbench and the port
# clocks pass it, because the gates open for every select, so only the read balance sees the reads.
expect_failure_on gating_fft_reads \
  'memories checked from clk cycle [0-9]+, 2 failed: u_fft_bank[01] read balance, u_fft_bank[01] read balance$' \
  gating_fault gating_fft_reads mtse_fft.sv 'read_enable      <= (state == ISSUE) || (state == UNLOAD);' \
  "read_enable      <= 1'b1;"

# Checks of the signed-off layout, on copies of its netlist. CI builds no routed layout, so there
# they are skipped and say so; `make signoff` runs them on the layout that it builds.
layout=${LAYOUT_DIR:-build/layout}
netlist=$layout/${SIGNED_STAGE:-eco}.v
if [ ! -r "$netlist" ] || [ ! -r build/cells/approved.txt ]; then
  if [ "${REQUIRE_LAYOUT:-0}" = 1 ]; then
    echo "FAIL  final layout checks: $netlist or build/cells/approved.txt is missing"
    failed=$((failed + 1))
  else
    echo "skip  final layout checks: $netlist or build/cells/approved.txt is missing (make final cells)"
  fi
else
  mkdir -p "$out/final"

  # Give one instance a strength that the approved list removes
  sed '0,/^ sky130_fd_sc_hd__buf_2 /s// sky130_fd_sc_hd__buf_12 /' "$netlist" > "$out/final/off_list.v"
  expect_failure_on cells_off_list 'not approved: sky130_fd_sc_hd__buf_12, 1 instances' \
    python3 scripts/check_cells.py --netlist "$out/final/off_list.v"

  # Put a statement into the netlist that is no cell, and name a missing list
  sed '0,/^endmodule/s//  defparam u_regs.width = 3;\nendmodule/' "$netlist" > "$out/final/not_understood.v"
  expect_failure_on cells_not_understood 'line [0-9]+: not understood' \
    python3 scripts/check_cells.py --netlist "$out/final/not_understood.v"
  expect_failure_on cells_missing_list 'cannot check' \
    python3 scripts/check_cells.py --approved "$out/final/approved.txt" --netlist "$netlist"

  # Add hold buffers of a tenth of the cell area
  python3 - "$netlist" "$out/final/hold_heavy.v" <<'PY'
import sys
text = open(sys.argv[1]).read()
cells = "".join(" sky130_fd_sc_hd__buf_8 hold%d (.A(extra_in_%d), .X(extra_out_%d));\n" % (900000 + n, n, n) for n in range(4000))
head, tail = text.rsplit("endmodule", 1)
open(sys.argv[2], "w").write(head + cells + "endmodule" + tail)
PY
  expect_failure_on hold_over_limit 'standard cells, [0-9.]+% \(limit under 8%\)' \
    python3 scripts/check_hold_buffers.py --netlist "$out/final/hold_heavy.v" \
    --lef "${FLOW_HOME:-/opt/orfs/flow}/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef" \
    --lef build/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef --lef build/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef

  # Give a logic cell a hold buffer's name, and leave out a log of hold repair
  sed '0,/^ sky130_fd_sc_hd__nand2_1 [^ ]* /s// sky130_fd_sc_hd__nand2_1 hold999999 /' "$netlist" > "$out/final/hold_named_gate.v"
  expect_failure_on hold_named_gate 'named as a hold buffer but is a sky130_fd_sc_hd__nand2_1' \
    python3 scripts/check_hold_buffers.py --netlist "$out/final/hold_named_gate.v" \
    --lef "${FLOW_HOME:-/opt/orfs/flow}/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef" \
    --lef build/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef --lef build/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef
  expect_failure_on hold_missing_log 'cannot read' \
    make --no-print-directory check-hold HOLD_LOGS="$out/final/route.log"

  # Swap the scan inputs of two flops of chain 0, which cuts a loop out of the chain
  python3 - "$netlist" "$out/final/scan_swapped.v" <<'PY'
import os
import re
import sys
sys.path[:0] = ["scripts", "tests/scan"]
from check_cells import read_netlist
from check_hold_buffers import read_lef
from trace_chains import Design, trace
lefs = [os.environ.get("FLOW_HOME", "/opt/orfs/flow") + "/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef",
        "build/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef", "build/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef"]
text = open(sys.argv[1]).read()
module = next(iter(read_netlist(sys.argv[1]).values()))
flops = [item for kind, item, _ in trace(Design(module, read_lef(lefs)), 1)[0] if kind == "flop"]
first, second = flops[100], flops[300]
spans = [(flop.position, text.index(";", flop.position)) for flop in (first, second)]
inputs = [re.search(r"\.SCD\((.*?)\)\s*[,)]", text[start:end], re.S).group(1) for start, end in spans]
for (start, end), net in sorted(zip(spans, reversed(inputs)), reverse=True):
    statement = re.sub(r"\.SCD\((.*?)\)(\s*[,)])", lambda match: ".SCD(%s)%s" % (net, match.group(2)), text[start:end], count=1, flags=re.S)
    text = text[:start] + statement + text[end:]
open(sys.argv[2], "w").write(text)
print("swapped the scan inputs of %s and %s" % (first.name, second.name))
PY
  expect_failure_on scan_swapped 'chains trace to [0-9 ]+ flops, the stitch stage recorded' \
    make --no-print-directory scan-sim SCAN_NETLIST="$out/final/scan_swapped.v" CHECK_DIR="$out/final/checks"

  # Give one SRAM port clock gate scan_en as its test enable, which closes it in capture cycles
  python3 - "$netlist" "$out/final/port_gate_scan_en.v" <<'PY'
import re
import sys
text = open(sys.argv[1]).read()
text, count = re.subn(r"(sdlclkp_[0-9]+ \\u_capture_ram1\.g_port0_gate\.u_port0_gate\.u_gate\s*\([^;]*?\.SCE\()[^()]*(\))",
                      r"\g<1>scan_en\2", text, count=1)
if count != 1:
    sys.exit("no SCE pin on u_capture_ram1's port clock gate")
open(sys.argv[2], "w").write(text)
PY
  expect_failure_on port_gate_scan_en '1 of [0-9]+ SRAM port clock gates take SCE from elsewhere than test_mode' \
    make --no-print-directory scan-sim SCAN_NETLIST="$out/final/port_gate_scan_en.v" CHECK_DIR="$out/final/checks"

  # Give one wrapper register clock gate scan_en as its test enable, which closes it and the port gate
  # behind it in capture cycles
  python3 - "$netlist" "$out/final/register_gate_scan_en.v" <<'PY'
import re
import sys
text = open(sys.argv[1]).read()
text, count = re.subn(r"(sdlclkp_[0-9]+ \\u_taper_ram\.g_register_gate\.u_register_gate\.u_gate\S*\s*\([^;]*?\.SCE\()[^()]*(\))",
                      r"\g<1>scan_en\2", text, count=1)
if count != 1:
    sys.exit("no SCE pin on u_taper_ram's register clock gate")
open(sys.argv[2], "w").write(text)
PY
  expect_failure_on register_gate_scan_en '1 of [0-9]+ wrapper register clock gates take SCE from elsewhere than test_mode' \
    make --no-print-directory scan-sim SCAN_NETLIST="$out/final/register_gate_scan_en.v" CHECK_DIR="$out/final/checks"

  # Invert the scan input of chain 3, which only the shift simulation sees
  python3 - "$netlist" "$out/final/scan_inverted.v" <<'PY'
import re
import sys
text = open(sys.argv[1]).read()
text, count = re.subn(r"sky130_fd_sc_hd__(clk)?buf_[0-9]+ (scan_in_buffer_3 \(\.A\(scan_in\[3\]\),\s*)\.X\(",
                      r"sky130_fd_sc_hd__inv_2 \2.Y(", text, count=1)
if count != 1:
    sys.exit("no buffer on scan_in[3]")
open(sys.argv[2], "w").write(text)
PY
  expect_failure_on scan_inverted 'scan: chain 3: .* [1-9][0-9]* of [0-9]+ bits wrong' \
    make --no-print-directory scan-sim SCAN_NETLIST="$out/final/scan_inverted.v" CHECK_DIR="$out/final/checks"

  # Take the reset off the flop that drives cfg_ack
  python3 - "$netlist" "$out/final/ack_no_reset.v" <<'PY'
import re
import sys
text = open(sys.argv[1]).read()
text, count = re.subn(r"(\\u_regs\.cfg_ack\S*\s*\([^;]*?)\.RESET_B\([^)]*\)", r"\1.RESET_B(1'b1)", text, count=1)
if count != 1:
    sys.exit("no cfg_ack flop with a reset")
open(sys.argv[2], "w").write(text)
PY
  expect_failure_on xcheck_no_reset 'cfg_ack is x' \
    make --no-print-directory xcheck XCHECK_NETLIST="$out/final/ack_no_reset.v" CHECK_DIR="$out/final/checks"

  # Tie the enable of u_taper_ram's port-0 clock gate high
  python3 - "$netlist" "$out/final/gate_held_open.v" <<'PY'
import re
import sys
text = open(sys.argv[1]).read()
text, count = re.subn(r"(sky130_fd_sc_hd__sdlclkp_[0-9]+ \\u_taper_ram\.g_port0_gate\S*\s*\([^;]*?)\.GATE\([^)]*\)",
                      r"\1.GATE(1'b1)", text, count=1)
if count != 1:
    sys.exit("no port-0 clock gate of u_taper_ram")
open(sys.argv[2], "w").write(text)
PY
  expect_failure_on gating_netlist_held_open 'memories checked from clk cycle [0-9]+, 1 failed: u_taper_ram port 0$' \
    make --no-print-directory gating-sim-final GATING_NETLIST="$out/final/gate_held_open.v" \
    GATING_FINAL_DIR="$out/final/checks/gating"

  # Rename one copy of the capture unit's clock gate, so that its registers' gate is no unit gate
  sed '0,/\\u_capture_gate\.u_gate_west_0 /s//\\u_capture_latch.u_gate_west_0 /' "$netlist" > "$out/final/gate_renamed.v"
  expect_failure_on gate_use_renamed 'is clocked by .?u_capture_latch\.u_gate_west_0, which is no unit gate' \
    make --no-print-directory gate-use GATING_NETLIST="$out/final/gate_renamed.v" GATE_USE_DIR="$out/final/checks/gate-use"

  # Tie one SRAM select low, which test mode must hold high
  python3 - "$netlist" "$out/final/select_low.v" <<'PY'
import re
import sys
text = open(sys.argv[1]).read()
text, count = re.subn(r"(sky130_sram_\w+ \\u_capture_ram1\.u_macro\s*\([^;]*?\.csb0\()[^()]*(\))", r"\g<1>1'b0\2", text, count=1)
if count != 1:
    sys.exit("no csb0 pin on u_capture_ram1.u_macro")
open(sys.argv[2], "w").write(text)
PY
  expect_failure_on deselect_select_low 'DESELECT FAIL: [0-9]+ of [0-9]+ select pins not held high \([1-9][0-9]* seen low\)' \
    make --no-print-directory deselect-sim DESELECT_NETLIST="$out/final/select_low.v" CHECK_DIR="$out/final/checks"

  # The fault scripts of the hand-off checks, the timing model check, the area breakdown and the wire RC fit,
  # each of which passes only when every fault it plants is caught
  expect_pass() {
    local name=$1
    shift
    if "$@" > "$out/$name.log" 2>&1; then
      echo "ok    $name: $(grep -c '^ok' "$out/$name.log") faults caught"
      passed=$((passed + 1))
    else
      echo "FAIL  $name: see $out/$name.log"
      grep -E '^FAIL' "$out/$name.log" | head -n 5
      failed=$((failed + 1))
    fi
  }
  expect_pass handoff_faults make --no-print-directory handoff-faults LAYOUT_DIR="$layout" SIGNED_STAGE="${SIGNED_STAGE:-eco}"
  expect_pass model_faults make --no-print-directory model-faults
  expect_pass area_faults env LAYOUT_DIR="$layout" FAULTS_DIR="$out/area" bash tests/area_faults.sh
  expect_pass wire_rc_faults env WIRE_RC_DEF="$layout/${SIGNED_STAGE:-eco}.def" FAULTS_DIR="$out/wire_rc" \
    REQUIRE_LAYOUT=1 bash tests/wire_rc_faults.sh
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
