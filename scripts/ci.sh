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
  echo "== $name: $*"
  if "$@" >"$log" 2>&1; then
    passed=$((passed + 1))
    echo "   passed ($(tail -n 1 "$log"))"
  else
    failed=$((failed + 1))
    names+=("$name")
    echo "   FAILED, last lines of $log:"
    tail -n 25 "$log" | sed 's/^/   | /'
  fi
}


step hash_package_current bash -c 'python3 scripts/gen_hash_pkg.py && git diff --exit-code -- rtl/kura_hash_pkg.sv doc/hash_matrix.rst'
step signoff_kura_bank_function signoff run signoff/kura_bank.toml -j 8 --only lock,design,bench --out build/signoff/ci_kura_bank
step signoff_kura_emt_function signoff run signoff/kura_emt.toml -j 8 --only lock,design,bench --out build/signoff/ci_kura_emt
step four_state make xcheck

echo "ci: $passed passed, $failed failed"
if [ "$failed" -ne 0 ]; then
  echo "failed steps: ${names[*]}"
  exit 1
fi
