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
sram=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

# Copy of the RTL
rm -rf "$dir"
mkdir -p "$dir/rtl"
dir=$(realpath "$dir")
cp "$root"/rtl/*.sv "$dir/rtl/"
if [ "$patch_file" != none ]; then
  patch -s -d "$dir" -p1 < "$patch_file"
fi
sources=()
while read -r line; do
  case $line in ''|\#*) continue ;; esac
  sources+=("$dir/rtl/$(basename "$line")")
done < "$root/rtl/files.f"

# Build with the testbench's options, so that +verilator+rand+reset+2 draws every flop
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -DFUNCTIONAL -DUNIT_DELAY= \
  --x-initial unique --x-assign unique -j 4 --Mdir "$dir/obj" --top-module power_up_tb -o bench \
  "$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v" "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
  "$root/tb/models/sg13g2_slgcp_1.v" "${sources[@]}" "$root/tests/reset/power_up_tb.sv" \
  > "$dir/build.log" 2>&1 || { tail -20 "$dir/build.log"; exit 2; }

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
