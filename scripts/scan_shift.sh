#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/.."

# the top is simulated with the bank's netlist in each of its four banks
if [ $# -ne 3 ] && [ $# -ne 5 ]; then
  echo "usage: $0 WORK_DIR NETLIST REPORT [BANK_NETLIST BANK_REPORT]"
  exit 2
fi

work=$1
netlist=$2
report=$3
bank_netlist=${4:-}
bank_report=${5:-}

for file in "$netlist" "$report" ${bank_netlist:+"$bank_netlist" "$bank_report"}; do
  if [ ! -s "$file" ]; then
    echo "FAIL: $file is missing or empty"
    exit 1
  fi
done
mkdir -p "$work"

# chain lengths by scan port bit
chain_lengths() {
  awk '$1 ~ /^[0-9]+$/ && $3 ~ /^[0-9]+$/ { print $1, $3 }' "$1"
}

# the chain count is the width of the netlist's scan ports, and the banks' bits follow the top's own chains
chains=$(grep -m 1 -oE 'input +\[[0-9]+:0\] +scan_in' "$netlist" | grep -oE '[0-9]+' | head -n 1 || true)
if [ -z "$chains" ]; then
  echo "FAIL: $netlist declares no scan_in bus"
  exit 1
fi
chains=$((chains + 1))
chain_lengths "$report" > "$work/lengths.txt"
defines=()
if [ -n "$bank_netlist" ]; then
  top_chains=$(wc -l < "$work/lengths.txt")
  defines=(+define+KURA_SCAN_TOP)
  for way in 0 1 2 3; do
    chain_lengths "$bank_report" | awk -v base=$((top_chains + 4 * way)) '$1 < 4 { print base + $1, $2 }' >> "$work/lengths.txt"
  done
fi

# every bit must appear exactly once
found=$(awk '{ print $1 }' "$work/lengths.txt" | sort -un | awk -v n="$chains" '$1 >= 0 && $1 < n' | wc -l)
if [ "$found" -ne "$chains" ] || [ "$(wc -l < "$work/lengths.txt")" -ne "$chains" ]; then
  echo "FAIL: the chain reports give $found of $chains chains"
  cat "$work/lengths.txt"
  exit 1
fi
sort -n "$work/lengths.txt" | awk '{ printf "%x\n", $2 }' > "$work/lengths.hex"

# cell models from the slow Liberty of every threshold voltage
libraries=/opt/orfs/flow/platforms/asap7/lib/NLDM
reads=""
for vt in LVT RVT SLVT; do
  for library in "$libraries"/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_${vt}_SS_nldm_2*.lib.gz \
                 "$libraries"/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib; do
    reads+="read_liberty -ignore_miss_func -overwrite $library; "
  done
done
yosys -q -l "$work/cells.log" -p "$reads write_verilog -noattr $work/cells.v" > /dev/null

# build
sources=(tb/kura_scan_shift_tb.sv "$work/cells.v" "$netlist" ${bank_netlist:+"$bank_netlist"}
         sim/fakeram_256x128.sv sim/fakeregfile_128x64.sv sim/fakeregfile_64x64.sv)
start=$(date +%s)
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-PINMISSING \
  +define+KURA_NO_UPSETS "${defines[@]}" -GCHAINS=$chains --top-module kura_scan_shift_tb -Mdir "$work/obj" -j 4 \
  "${sources[@]}" > "$work/build.log" 2>&1 || { tail -n 20 "$work/build.log"; echo "FAIL: build"; exit 1; }
built=$(date +%s)

# run
status=0
"$work/obj/Vkura_scan_shift_tb" +lengths="$work/lengths.hex" > "$work/shift.log" 2>&1 || status=$?
cat "$work/shift.log"
echo "build $((built - start)) s, run $(($(date +%s) - built)) s"
if [ "$status" -ne 0 ] || ! grep -q "^PASS" "$work/shift.log"; then
  echo "FAIL: scan shift"
  exit 1
fi
