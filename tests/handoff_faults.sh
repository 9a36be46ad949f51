#!/bin/bash
# Hand-off checks on faulty views

set -u
cd "$(dirname "$0")/.."
layout=${LAYOUT_DIR:-build/layout}
handoff=${HANDOFF_DIR:-build/handoff}
views=${VIEWS_DIR:-build/views}
platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/sky130hd
tech_lef=${TECH_LEF:-$platform/lef/sky130_fd_sc_hd.tlef}
cell_lef=${CELL_LEF:-$platform/lef/sky130_fd_sc_hd_merged.lef}
out=${FAULTS_DIR:-build/handoff-faults}
def=$layout/${SIGNED_STAGE:-eco}.def
lef=$handoff/mtse.lef
netlist=$handoff/mtse.v
approved=$handoff/mtse_approved_cells.txt
library_lefs=("$cell_lef" "$views/sky130_sram_2kbyte_1rw1r_32x512_8.lef" "$views/sky130_sram_1kbyte_1rw1r_32x256_8.lef")
passed=0
failed=0

# Stop at once on a missing input
for file in "$def" "$lef" "$netlist" "$approved" "$handoff/approved_cells.py" "$tech_lef" "${library_lefs[@]}"; do
  if [ ! -r "$file" ]; then
    echo "FAIL  inputs: cannot read $file (make eco handoff pin-order check-handoff-cells)"
    exit 1
  fi
done
rm -rf "$out" && mkdir -p "$out"
echo "handoff faults: $def, $handoff, work in $out"

pin_order() {
  python3 scripts/write_pin_order.py --def "$1" --out "$2" "${@:3}"
}
library_arguments=()
for library_lef in "${library_lefs[@]}"; do
  library_arguments+=(--library-lef "$library_lef")
done
check_abstract() {
  python3 scripts/check_abstract.py --lef "$1" --def "$2" --tech-lef "$tech_lef" "${library_arguments[@]}"
}

# Expect a command to pass on the views as built
expect_pass() {
  local name=$1
  shift
  if "$@" > "$out/$name.log" 2>&1; then
    echo "ok    $name: the check passed the views as built"
    passed=$((passed + 1))
  else
    echo "FAIL  $name: the check failed the views as built, see $out/$name.log"
    failed=$((failed + 1))
  fi
}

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

# Copy the DEF with the places of two pins swapped, or one pin moved by x,y in database units
edit_pins() {
  python3 - "$def" "$@" <<'PY'
import re
import sys
source, target, first, second = sys.argv[1:5]
text = open(source).read()
places = []
for name in (first, second):
    if re.fullmatch(r"-?\d+,-?\d+", name):
        continue
    pattern = r"(\n\s*- %s \+ NET %s [^;]*?\+ (?:FIXED|PLACED) \( )(-?\d+) (-?\d+)( \) \w+ ;)" % (re.escape(name), re.escape(name))
    match = re.search(pattern, text)
    if not match:
        sys.exit("no pin %s in %s" % (name, source))
    places.append(match)
if len(places) == 2:
    one, two = places
    edits = [(one, two.group(2), two.group(3)), (two, one.group(2), one.group(3))]
else:
    dx, dy = (int(value) for value in second.split(","))
    edits = [(places[0], str(int(places[0].group(2)) + dx), str(int(places[0].group(3)) + dy))]
for match, x, y in sorted(edits, key=lambda edit: edit[0].start(), reverse=True):
    text = text[:match.start()] + match.group(1) + x + " " + y + match.group(4) + text[match.end():]
open(target, "w").write(text)
PY
}

# Copy the LEF with one change made by a Python expression on its text
edit_lef() {
  python3 - "$lef" "$1" "$2" <<'PY'
import re
import sys
source, target, change = sys.argv[1:4]
text = open(source).read()
changed = eval(change, {"re": re, "text": text})
if changed == text:
    sys.exit("the change left %s as it was" % source)
open(target, "w").write(changed)
PY
}

# Views as built
expect_pass pin_order_as_built pin_order "$def" "$out/pins.csv"
expect_pass abstract_as_built check_abstract "$lef" "$def"
expect_pass cells_as_built python3 scripts/check_cells.py --approved "$approved" --netlist "$netlist"

# Swap two pins of the spectrum port, and a clock pin with a sample pin
edit_pins "$out/spectrum_swapped.def" spec_valid spec_ready
expect_failure_on pin_order_swapped 'FAIL: port spec_ready stands west of spec_valid$' \
  pin_order "$out/spectrum_swapped.def" "$out/spectrum_swapped.csv"
if [ -e "$out/spectrum_swapped.csv" ]; then
  echo "FAIL  pin_order_swapped: the pin order was written all the same"
  failed=$((failed + 1))
fi
edit_pins "$out/clock_swapped.def" 'smp_q[0]' clk
expect_failure_on pin_order_group_swapped 'port clk stands west of smp_q\[0\], so clock and reset does not follow samples' \
  pin_order "$out/clock_swapped.def" "$out/clock_swapped.csv"

# Move a pin off the north edge, and turn an output into an input
edit_pins "$out/pin_lowered.def" 'spec_bin[4]' 0,-2000
expect_failure_on pin_order_off_edge 'FAIL: port spec_bin\[4\] is not on the north edge' \
  pin_order "$out/pin_lowered.def" "$out/pin_lowered.csv"
sed '0,/^\( *- spec_valid + NET spec_valid + DIRECTION \)OUTPUT/s//\1INPUT/' "$def" > "$out/direction.def"
expect_failure_on pin_order_direction 'port spec_valid is an input, but the interface description makes it an output' \
  pin_order "$out/direction.def" "$out/direction.csv"
expect_failure_on abstract_direction 'pin spec_valid: direction OUTPUT in the abstract, INPUT in the layout' \
  check_abstract "$lef" "$out/direction.def"

# Order the ports of the integration notes unlike the interface description
sed '0,/clk, rst_n$/s//rst_n, clk/' doc/integration.rst > "$out/integration.rst"
expect_failure_on pin_order_documents 'order the ports differently, from position 34' \
  pin_order "$def" "$out/documents.csv" --integration "$out/integration.rst"
expect_failure_on pin_order_missing_def 'cannot read' pin_order "$out/none.def" "$out/none.csv"

# Move one pin of the layout by a met2 track, which the abstract no longer matches
edit_pins "$out/pin_moved.def" cfg_ack 460,0
expect_failure_on abstract_pin_moved "pin cfg_ack: the layout's met2 \(1484\.970 1429\.720 1485\.250 1430\.720\) is not in the abstract" \
  check_abstract "$lef" "$out/pin_moved.def"

# Take the met3 obstruction out of the abstract, and shorten the met4 one
edit_lef "$out/no_met3.lef" 're.sub(r"(\n\s*OBS\b.*?)\n\s*LAYER met3 ;\n\s*RECT [^\n]*", r"\1", text, count=1, flags=re.S)'
expect_failure_on abstract_obstruction_missing 'no obstruction on met3, which the layout uses' check_abstract "$out/no_met3.lef" "$def"
edit_lef "$out/short_met4.lef" 're.sub(r"(\n\s*LAYER met4 ;\n\s*RECT\s+0 0 [0-9.]+) ([0-9.]+) ;", lambda m: "%s %.3f ;" % (m.group(1), float(m.group(2)) - 10), text, count=1)'
expect_failure_on abstract_obstruction_short 'obstructions and pins on met4 leave [0-9.]+ um2 of the outline open' \
  check_abstract "$out/short_met4.lef" "$def"

# Widen one pin shape by a database unit, and drop one met5 strap from the VDD pin
edit_lef "$out/pin_wider.lef" 're.sub(r"(PIN cfg_addr\[0\]\n.*?RECT\s+\S+ \S+ )(\S+)", lambda m: m.group(1) + "%.3f" % (float(m.group(2)) + 0.001), text, count=1, flags=re.S)'
expect_failure_on abstract_pin_shape 'pin cfg_addr\[0\]: the abstract.s met2 \(1305\.110 1429\.720 1305\.391 1430\.720\) is not in the layout' \
  check_abstract "$out/pin_wider.lef" "$def"
edit_lef "$out/strap_missing.lef" 're.sub(r"(PIN VDD\n.*?)\n\s*RECT\s+0 \S+ \d{4,}\.?\d* \S+ ;", r"\1", text, count=1, flags=re.S)'
expect_failure_on abstract_strap_missing 'the strap met5 \(0\.000 [0-9.]+ 2290\.340 [0-9.]+\) of VDD is not covered by its pin' \
  check_abstract "$out/strap_missing.lef" "$def"

# Shrink the outline by a database unit
edit_lef "$out/outline.lef" 're.sub(r"SIZE ([0-9.]+) BY", lambda m: "SIZE %.3f BY" % (float(m.group(1)) - 0.001), text, count=1)'
expect_failure_on abstract_outline 'outline: SIZE 2290\.339 by' check_abstract "$out/outline.lef" "$def"
expect_failure_on abstract_missing_lef 'cannot read' check_abstract "$out/none.lef" "$def"

# Move one pin of the abstract by a met2 track, which release 1.1.1's listing does not match
edit_lef "$out/pin_moved_1_1_1.lef" 're.sub(r"(PIN smp_valid\n.*?RECT\s+)(\S+) (\S+) (\S+)", lambda m: "%s%.3f %s %.3f" % (m.group(1), float(m.group(2)) + 0.46, m.group(3), float(m.group(4)) + 0.46), text, count=1, flags=re.S)'
expect_failure_on abstract_1_1_1_pin_moved 'abstract_listing: differs in (.*, )?pin smp_valid(,|$)' \
  make --no-print-directory check-abstract-1.1.1 ABSTRACT_1_1_1_LEF="$out/pin_moved_1_1_1.lef"

# Give one instance of the hand-off netlist a strength that the approved list removes
sed '0,/^ sky130_fd_sc_hd__buf_2 /s// sky130_fd_sc_hd__buf_12 /' "$netlist" > "$out/off_list.v"
expect_failure_on cells_off_list 'not approved: sky130_fd_sc_hd__buf_12, 1 instances' \
  python3 scripts/check_cells.py --approved "$approved" --netlist "$out/off_list.v"

# Add a removed cell to a copy of the hand-off list, which the hand-off script does not write
mkdir -p "$out/handoff"
cp "$netlist" "$handoff/approved_cells.py" "$out/handoff/"
{ cat "$approved"; echo sky130_fd_sc_hd__buf_16; } | LC_ALL=C sort > "$out/handoff/mtse_approved_cells.txt"
expect_failure_on cells_list_stale 'FAIL, the script writes another list' \
  make --no-print-directory check-handoff-cells HANDOFF_DIR="$out/handoff" HANDOFF_CELLS_WORK="$out/cells_work" \
  STAMP_DIR="$out/stamps" -o "$out/handoff/mtse.v" -o "$out/handoff/mtse_approved_cells.txt" -o "$out/handoff/approved_cells.py"

# Drop the DEF copies, 68 MB each
rm -f "$out"/*.def

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
