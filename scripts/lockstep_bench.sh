#!/usr/bin/env bash
# Runs the testbench on the RTL and on the RTL of a reference revision side by side, and
# compares every output at every falling clock edge:
# lockstep_bench.sh REVISION PATCH DIR [PLUSARGS...]
# PATCH applies to the RTL, not the reference, and may be "none". Each plusargs word group
# is one run, given as one quoted argument. Prints one line per run and exits 1 when any
# run fails or differs from the reference.
set -euo pipefail

revision=$1
patch_file=$2
dir=$3
shift 3
root=$(cd "$(dirname "$0")/.." && pwd)
sram=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

rm -rf "$dir"
mkdir -p "$dir/design/rtl" "$dir/reference/rtl"
dir=$(realpath "$dir")

# Design: the RTL, patched if asked, with its top renamed for the lockstep wrapper
cp "$root"/rtl/*.sv "$dir/design/rtl/"
if [ "$patch_file" != none ]; then
  patch -s -d "$dir/design" -p1 < "$patch_file"
fi
sed -i -E 's/^module khoper_eq\b/module design_khoper_eq/' "$dir/design/rtl/khoper_eq.sv"
design=()
while read -r line; do
  case $line in ''|\#*) continue ;; esac
  design+=("$dir/design/rtl/$(basename "$line")")
done < "$root/rtl/files.f"

# Reference: the RTL of the revision, every module name given the prefix reference_
reference=()
while read -r line; do
  case $line in ''|\#*) continue ;; esac
  file=$dir/reference/rtl/$(basename "$line")
  git -C "$root" show "$revision:$line" > "$file"
  reference+=("$file")
done < <(git -C "$root" show "$revision:rtl/files.f")
modules=$(sed -n -E 's/^module ([A-Za-z_][A-Za-z0-9_]*).*/\1/p' "${reference[@]}" | paste -sd '|')
[ -n "$modules" ] || { echo "no modules in the reference RTL of $revision"; exit 2; }
sed -i -E "s/\b($modules)\b/reference_\1/g" "${reference[@]}"

# Build as the sign-off builds the bench, with the lockstep wrapper as khoper_eq
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -DFUNCTIONAL -DUNIT_DELAY= \
  --x-initial unique --x-assign unique -j 4 --Mdir "$dir/obj" --top-module khoper_eq_tb -o bench \
  "$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v" "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
  "$root/tb/models/sg13g2_slgcp_1.v" "${design[@]}" "${reference[@]}" \
  "$root/tests/lockstep/khoper_eq_lockstep.sv" "$root/tb/khoper_eq_tb.sv" \
  > "$dir/build.log" 2>&1 || { tail -20 "$dir/build.log"; exit 2; }

# Runs, from the repository root for the case files. A run passes only with the bench's
# pass line, a lockstep summary that compared both clocks, and no mismatch.
cd "$root"
status=0
for args in "$@"; do
  name=$(echo "$args" | tr -d '+' | tr ' =' '_.')
  log="$dir/run.$name.log"
  # shellcheck disable=SC2086
  "$dir/obj/bench" +verilator+seed+1 $args +period_ns=7.211 > "$log" 2>&1 || true
  summary=$(grep -m1 '^LOCKSTEP compared' "$log" || true)
  clean='^LOCKSTEP compared [1-9][0-9]* clk_core and [1-9][0-9]* clk_fab edges, 0 mismatches$'
  if grep -q '^BENCH PASS' "$log" && ! grep -q 'BENCH FAIL\|%Error\|Assertion failed' "$log" \
     && [[ $summary =~ $clean ]]; then
    echo "pass  $args  (${summary#LOCKSTEP })"
  else
    first=$(grep -m1 -i 'mismatch at\|fail\|error' "$log" | cut -c1-160 || true)
    echo "FAIL  $args  (${summary:-no lockstep summary}; $first)"
    status=1
  fi
done
exit $status
