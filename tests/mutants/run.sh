#!/bin/bash
# Prove the surviving mutants of the control logic equivalent

set -u
cd "$(dirname "$0")/../.."
out=build/mutants-work/proofs
mkdir -p "$out"

if ! command -v sby > /dev/null; then
  echo "run.sh: sby not found"
  exit 1
fi

failed=0
for proof in weighting engine; do
  echo "run.sh: proving $proof"
  rm -rf "$out/$proof"
  timeout 600 sby -j 1 -f -d "$out/$proof" "tests/mutants/$proof.sby" > "$out/$proof.log" 2>&1
  if grep -q "DONE (PASS, rc=0)" "$out/$proof.log"; then
    echo "run.sh: $proof passed"
  else
    grep -i "failed assertion\|error" "$out/$proof.log" | head -5
    echo "run.sh: $proof FAILED, see $out/$proof.log"
    failed=1
  fi
done

if [ "$failed" -ne 0 ]; then
  echo "run.sh: PROOFS FAIL"
  exit 1
fi
echo "run.sh: PROOFS PASS"
