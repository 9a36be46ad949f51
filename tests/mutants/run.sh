#!/bin/bash
# Mutant equivalence proofs

set -u
cd "$(dirname "$0")/../.."
out=${PROOF_DIR:-build/mutants-work/proofs}
mkdir -p "$out"

if ! command -v sby > /dev/null; then
  echo "run.sh: sby not found"
  exit 1
fi

failed=0
started=$SECONDS

# Run one proof; every expected summary line must appear in its log
prove() {
  local name=$1
  local sby=$2
  shift 2
  local proof_started=$SECONDS
  local missing=""
  echo "run.sh: proving $name"
  rm -rf "$out/$name"
  timeout 600 sby -j 1 -f -d "$out/$name" "$sby" > "$out/$name.log" 2>&1
  for expected in "$@"; do
    grep -q -F "$expected" "$out/$name.log" || missing="$expected"
  done
  if [ -z "$missing" ]; then
    echo "run.sh: $name: $(grep -o -m 1 'DONE (.*)' "$out/$name.log") as expected, $((SECONDS - proof_started)) s"
  else
    grep -E "summary: (engine|  failed)|DONE|ERROR" "$out/$name.log" | head -5
    echo "run.sh: $name FAILED, no line '$missing', see $out/$name.log"
    failed=1
  fi
}

# The proofs' reader takes no concurrent assertion, so the engine proof reads a copy of the power
# unit without its write assertion, which the simulations check
mkdir -p "$out/plain"
sed '/^  power_writes_in_step: assert property ($/,/^  );$/d' rtl/mtse_power.sv > "$out/plain/mtse_power.sv"
if cmp -s rtl/mtse_power.sv "$out/plain/mtse_power.sv" || grep -q "assert property" "$out/plain/mtse_power.sv"; then
  echo "run.sh: the write assertion of rtl/mtse_power.sv was not found whole"
  exit 1
fi
sed "s|^rtl/mtse_power.sv\$|mtse_power.sv $(realpath "$out/plain/mtse_power.sv")|" tests/mutants/engine.sby > "$out/plain/engine.sby"
cp tests/mutants/weighting.sby "$out/plain/weighting.sby"

# Write a copy of a proof in which one source file is edited
break_proof() {
  local proof=$1
  local source=$2
  local name=$3
  local edit=$4
  mkdir -p "$out/broken"
  sed "$edit" "$source" > "$out/broken/$name.sv"
  if cmp -s "$source" "$out/broken/$name.sv"; then
    echo "run.sh: the edit for $name changed nothing in $source" >&2
    return 1
  fi
  sed "s|^$source\$|$(basename "$source") $(realpath "$out/broken/$name.sv")|" "$out/plain/$proof.sby" > "$out/broken/$name.sby"
  echo "$out/broken/$name.sby"
}

# Prove the design as it stands
for proof in weighting engine; do
  prove "$proof" "$out/plain/$proof.sby" "returned pass for basecase" "returned pass for induction" "DONE (PASS, rc=0)"
done

# Give the checker's slot copy a wrong reset value
if sby=$(break_proof weighting tests/mutants/weighting_checker.sv slot_reset "s/: 5'b00001;/: 5'b00010;/"); then
  prove broken_slot_reset "$sby" "returned FAIL for basecase" "DONE (FAIL, rc=2)"
else
  failed=1
fi

# End the FFT's unload after 255 bins
if sby=$(break_proof engine rtl/mtse_fft.sv unload_255 "/^        default: begin/,/^        end/ s/count == 8'd255/count == 8'd254/"); then
  prove broken_unload_255 "$sby" "returned pass for basecase" "returned FAIL for induction"
else
  failed=1
fi

# Raise the taper unit's done one sample early
if sby=$(break_proof engine rtl/mtse_taper.sv early_done "s/(load_index == 9'd511)/(load_index == 9'd510)/"); then
  prove broken_early_done "$sby" "returned pass for basecase" "returned FAIL for induction"
else
  failed=1
fi

echo "run.sh: $((SECONDS - started)) s in all"
if [ "$failed" -ne 0 ]; then
  echo "run.sh: PROOFS FAIL"
  exit 1
fi
echo "run.sh: PROOFS PASS"
