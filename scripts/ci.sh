#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."
mkdir -p build/ci
passed=0
failed=0
names=()

step() {
  local name=$1
  shift
  local log=build/ci/$name.log
  local start=$SECONDS
  echo "== $name: $*"
  if "$@" >"$log" 2>&1; then
    passed=$((passed + 1))
    echo "   passed in $((SECONDS - start)) s: $(tail -n 1 "$log")"
  else
    failed=$((failed + 1))
    names+=("$name")
    echo "   FAILED in $((SECONDS - start)) s, last lines of $log:"
    tail -n 25 "$log" | sed 's/^/   | /'
  fi
}

# generated sources match their generator
step hash_package bash -c 'python3 scripts/gen_hash_pkg.py && git diff --exit-code -- rtl/kura_hash_pkg.sv doc/hash_matrix.rst'

# function: lock, design description, testbench, coverage and mutants of each level
step function_kura_bank signoff run signoff/kura_bank.toml -j 8 --only lock,design,bench,coverage,mutants --out build/signoff/ci_kura_bank
step function_kura_emt signoff run signoff/kura_emt.toml -j 8 --only lock,design,bench,coverage,mutants --out build/signoff/ci_kura_emt

# the bank partition through placement, its floorplan targets and its constraints
step bank_flow make bank-place THREADS=8
step bank_floorplan make bank-check-floorplan
step bank_floorplan_rejects_bad make bank-check-floorplan-bad
step early_kura_bank signoff run signoff/kura_bank.toml -j 8 --early build/kura_bank/4_place.odb --out build/signoff/early_kura_bank

# the top's constraints on its synthesized netlist
step top_synth make bank-views-early top-synth
step early_kura_emt signoff run signoff/kura_emt.toml -j 8 --early build/kura_emt/1_synth.v --out build/signoff/early_kura_emt

# four-state simulation of the RTL after reset
step four_state make xcheck

echo "ci: $passed passed, $failed failed"
if [ "$failed" -ne 0 ]; then
  echo "failed steps: ${names[*]}"
  exit 1
fi
