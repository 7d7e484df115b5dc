#!/usr/bin/env bash
# The 512-word derivative's USF correlator against the base one: usf_delay.sh PATCH DIR
# PATCH applies to a copy of rtl/ first, or is "none". Exits 1 on a mismatch, 2 when the build fails or
# the run ends without a verdict.
set -euo pipefail

patch_file=$1
dir=$2
root=$(cd "$(dirname "$0")/.." && pwd)
sram=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

# Both correlators from one copy of the source, renamed, the second with the define
rm -rf "$dir"
mkdir -p "$dir/rtl"
dir=$(realpath "$dir")
cp "$root"/rtl/*.sv "$dir/rtl/"
if [ "$patch_file" != none ]; then
  patch -s -d "$dir" -p1 < "$patch_file"
fi
sed 's/^module usf_corr /module usf_corr_base /' "$dir/rtl/usf_corr.sv" > "$dir/usf_corr_base.sv"
{ echo '`define KHOPER_SB512'; sed 's/^module usf_corr /module usf_corr_pair /' "$dir/rtl/usf_corr.sv"; } > "$dir/usf_corr_pair.sv"

verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-MODDUP \
  --x-initial unique --x-assign unique -j "${BENCH_JOBS:-4}" --Mdir "$dir/obj" --top-module usf_delay_tb -o bench \
  "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v" "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
  "$root/tb/models/RM_IHPSG13_2P_512x32_c2_bm_bist.v" "$root/tb/models/sg13g2_slgcp_1.v" \
  "$dir/rtl/clk_gate.sv" "$dir/rtl/softbit_buf.sv" "$dir/rtl/softbit_pair.sv" \
  "$dir/usf_corr_base.sv" "$dir/usf_corr_pair.sv" "$root/tests/usf/usf_delay_tb.sv" \
  > "$dir/build.log" 2>&1 || { tail -20 "$dir/build.log"; exit 2; }

"$dir/obj/bench" +verilator+seed+1 > "$dir/run.log" 2>&1 || true
grep -m1 '^USF DELAY' "$dir/run.log" || { echo "USF DELAY FAIL: no verdict in $dir/run.log"; exit 2; }
grep -q '^USF DELAY PASS' "$dir/run.log"
