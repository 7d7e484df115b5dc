#!/usr/bin/env bash
# Runs the testbench on a copy of the RTL with one patch applied:
# mutant_bench.sh PATCH DIR [PLUSARGS...]
# PATCH may be "none" for the RTL as it is. Each plusargs word group is one run,
# given as one quoted argument, and with none the bench is only built. Prints one line per
# run and exits 1 when any run fails, or 2 when the build fails.
set -euo pipefail

patch_file=$1
dir=$2
shift 2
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

# A derivative's defines and its own sources in rtl/, such as KHOPER_SB512 and
# softbit_pair.sv
defines=()
for define in ${RTL_DEFINES:-}; do
  defines+=("-D$define")
done
for name in ${RTL_EXTRA:-}; do
  sources+=("$dir/rtl/$name")
done

# Build as the sign-off builds the bench, with our clock gate model. BENCH_FLAGS
# adds options, such as toggle coverage for the activity report and the gate duty check,
# and BENCH_TOP with BENCH_FILE builds another bench of the design in place of the testbench.
# shellcheck disable=SC2086
verilator ${BENCH_FLAGS:-} --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -DFUNCTIONAL -DUNIT_DELAY= \
  --x-initial unique --x-assign unique -j "${BENCH_JOBS:-4}" --Mdir "$dir/obj" --top-module "${BENCH_TOP:-khoper_eq_tb}" -o bench \
  "${defines[@]}" \
  "$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v" "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
  -v "$root/tb/models/RM_IHPSG13_2P_512x32_c2_bm_bist.v" \
  "$root/tb/models/sg13g2_slgcp_1.v" "${sources[@]}" "$root/${BENCH_FILE:-tb/khoper_eq_tb.sv}" \
  > "$dir/build.log" 2>&1 || { tail -20 "$dir/build.log"; exit 2; }

# Runs, from the repository root for the case files, at the core period of
# BENCH_PERIOD_NS (the base's unless given)
cd "$root"
status=0
for args in "$@"; do
  name=$(echo "$args" | tr -d '+' | tr ' =/' '_._' | cut -c1-80)
  log="$dir/run.$name.log"
  # shellcheck disable=SC2086
  "$dir/obj/bench" +verilator+seed+1 $args +period_ns="${BENCH_PERIOD_NS:-7.211}" > "$log" 2>&1 || true
  if grep -q '^BENCH PASS' "$log" && ! grep -q 'BENCH FAIL\|%Error\|Assertion failed' "$log"; then
    echo "pass  $args"
  else
    echo "FAIL  $args  ($(grep -m1 -i 'fail\|error' "$log" | cut -c1-160))"
    status=1
  fi
done
exit $status
