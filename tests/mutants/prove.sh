#!/bin/bash
# Stamp-difference mutant proof
set -euo pipefail
flip="${1:-4}"
here="$(cd "$(dirname "$0")" && pwd)"

echo "mutant proof: bit $flip of the stamp difference inverted"
yosys -q -p "read_verilog -sv $here/../cases/older_sign.sv; chparam -set FLIP $flip older_sign; prep -top older_sign; \
  flatten; sat -prove plain flipped -verify -show-inputs" > "${TMPDIR:-/tmp}/mutant_proof_$flip.log" 2>&1 || {
  grep -E "failed|FAIL|model found" "${TMPDIR:-/tmp}/mutant_proof_$flip.log" | head -5 || true
  echo "mutant proof: FAIL, the sign differs for some stamps"
  exit 1
}
echo "mutant proof: the order test is the same for every pair of stamps"
