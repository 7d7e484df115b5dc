#!/usr/bin/env bash
# Power-up bench on a copy of the RTL, one random two-state start a seed:
# power_up.sh PATCH DIR SEED...
# PATCH may be "none" for the RTL as it is. Prints one line a seed and exits 1 when any
# seed fails.
set -euo pipefail

patch_file=$1
dir=$2
shift 2
[ $# -gt 0 ] || { echo "power-up: FAIL no seed given"; exit 2; }
root=$(cd "$(dirname "$0")/.." && pwd)

# Copy of the RTL and the build, as the testbench's, so that +verilator+rand+reset+2 draws
# every flop. POWER_UP_BENCH names a patched copy of the bench for a revision.
BENCH_TOP=power_up_tb BENCH_FILE=${POWER_UP_BENCH:-tests/reset/power_up_tb.sv} "$root/scripts/mutant_bench.sh" "$patch_file" "$dir"
dir=$(realpath "$dir")

# Runs
status=0
for seed in "$@"; do
  log="$dir/run.seed$seed.log"
  "$dir/obj/bench" +verilator+rand+reset+2 "+verilator+seed+$seed" > "$log" 2>&1 || true
  if grep -q '^POWER-UP PASS' "$log" && ! grep -q 'POWER-UP FAIL\|POWER-UP ERROR\|%Error' "$log"; then
    echo "pass  seed $seed  ($(grep -m1 '^POWER-UP PASS' "$log" | cut -c15-))"
  else
    summary=$(grep -m1 '^POWER-UP FAIL\|%Error' "$log" || echo "no result line")
    first=$(grep -m1 '^POWER-UP ERROR' "$log" | cut -c16- || true)
    echo "FAIL  seed $seed  (${summary#POWER-UP FAIL }; first: ${first:-none})"
    status=1
  fi
done
exit $status
