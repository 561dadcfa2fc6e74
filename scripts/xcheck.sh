#!/bin/sh
# Usage: scripts/xcheck.sh [FILE...]
# Files given on the command line stand in for the RTL of kura_emt (see tests/cases/xcheck_unreset_flop.sv).
cd "$(dirname "$0")/.." || exit 1
out=build/tb/xcheck
mkdir -p "$out"

if [ $# -gt 0 ]; then
  design="$*"
else
  design="rtl/kura_pkg.sv rtl/kura_hash_pkg.sv $(ls rtl/*.sv | grep -v '_pkg\.sv$')"
fi

# Icarus cannot assign a package variable through its scope, so the RAM model is built without upsets.
if ! iverilog -g2012 -DKURA_NO_UPSETS -o "$out/xcheck.vvp" -s kura_xcheck_tb tb/kura_upset_pkg.sv sim/fakeram_256x128.sv \
    sim/fakeregfile_128x64.sv sim/fakeregfile_64x64.sv $design tb/kura_xcheck_tb.sv > "$out/iverilog.log" 2>&1; then
  grep -i 'error' "$out/iverilog.log" | head -20
  echo "XCHECK FAIL: Icarus cannot compile the design, so the four-state check did not run"
  exit 1
fi

vvp -n "$out/xcheck.vvp" > "$out/vvp.log" 2>&1
status=$?
cat "$out/vvp.log"
if [ $status -ne 0 ] || ! grep -q '^XCHECK PASS' "$out/vvp.log"; then
  echo "XCHECK FAIL"
  exit 1
fi
