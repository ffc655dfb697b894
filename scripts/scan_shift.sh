#!/bin/bash
set -uo pipefail
level=$1
out=$2
models=$3
shift 3
key=$level${PENDING_SUFFIX:-}-scan-shift
root=$(cd "$(dirname "$0")/.." && pwd)

fail() {
  echo "scan-shift $level: FAIL: $1" >&2
  "$root/scripts/pending_row.py" set "$key" "$1"
  exit 1
}

# INPUTS
for file in "$@" "$models/cells.v" "$models/fakeram_256x128.v"; do
  [ -s "$file" ] || fail "not run, $file is missing"
done
mkdir -p "$out"

# CHAIN TRACE
python3 "$root/scripts/scan_chains.py" --top "$level" --include "$out/scan_chains.svh" \
  ${SCAN_CHAIN_LIMIT:+--limit $SCAN_CHAIN_LIMIT} "$@" > "$out/chains.txt" 2>&1
status=$?
cat "$out/chains.txt"
if [ $status -ne 0 ]; then
  reason=$(grep -E 'scan_chains:|over the limit|no flops|on no chain|spans levels' "$out/chains.txt" | head -1)
  fail "${reason:-chain trace stopped with exit $status}, chains must run from scan_in to scan_out in one level and clock with at most ${SCAN_CHAIN_LIMIT:-1000} flops"
fi

# SIMULATION
define=DUT_$(echo "$level" | tr a-z A-Z)
iverilog -g2012 -D"$define" -I "$out" -s scan_shift_tb -o "$out/scan_shift.vvp" \
  "$root/tb/scan_shift_tb.sv" "$@" "$models/cells.v" "$models/fakeram_256x128.v" \
  "$root/sim/fakeram7_128x64.sv" "$root/sim/fakeram7_64x256.sv" > "$out/compile.log" 2>&1
[ $? -eq 0 ] || fail "not run, iverilog stopped: $(grep -m1 -i error "$out/compile.log")"

start=$SECONDS
timeout 3600 vvp -n "$out/scan_shift.vvp" > "$out/shift.log" 2>&1
status=$?
grep -E '^(chain|MISMATCH|SCAN SHIFT)' "$out/shift.log"
echo "scan-shift $level: $((SECONDS - start)) s of simulation"
if [ $status -ne 0 ] || ! grep -q '^SCAN SHIFT PASS' "$out/shift.log"; then
  summary=$(grep -m1 '^SCAN SHIFT FAIL' "$out/shift.log" || echo "simulation ended without a verdict (exit $status)")
  first=$(grep -m1 '^MISMATCH' "$out/shift.log")
  fail "$summary${first:+, first $first}, every chain must return its input delayed by its traced length"
fi

"$root/scripts/pending_row.py" clear "$key"
echo "scan-shift $level: PASS"
