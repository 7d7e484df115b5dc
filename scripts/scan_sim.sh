#!/usr/bin/env bash
# Scan shift simulation of a layout netlist: scan_sim.sh NETLIST FLOW_LOG [DIR]
set -uo pipefail

verdict() {
  echo "scan-shift: $1"
  [ "${1%% *}" = PASS ]
  exit $?
}

[ $# -ge 2 ] || verdict "FAIL usage: scan_sim.sh NETLIST FLOW_LOG [DIR]"
netlist=$(realpath -e "$1" 2> /dev/null) || verdict "FAIL no netlist $1"
flow_log=$2
dir=${3:-build/scan_sim}
repo=$(cd "$(dirname "$0")/.." && pwd)
pdk_root=${PDK_ROOT:-/opt/pdk}
cells=$pdk_root/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
srams=$pdk_root/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

# The simulator's wrapper comes from the make include, called as
# $SIM_RUN FILELIST TOP [PLUSARGS]
[ -n "${SIM_RUN:-}" ] || verdict "FAIL no simulator given (SIM_RUN)"
[ -r "$flow_log" ] || verdict "FAIL no flow log $flow_log"
[ -r "$cells/sg13g2_stdcell.v" ] || verdict "FAIL no cell models in $cells"

# Chain lengths reported by the stitcher, one line for each of the 8 chains
plusargs=()
lengths=$(grep -E '^Scan chain [0-9]+ on [a-z_]+: [0-9]+ flops$' "$flow_log" | sort -u)
for chain in 0 1 2 3 4 5 6 7; do
  count=$(echo "$lengths" | grep -c "^Scan chain $chain on ")
  [ "$count" -eq 1 ] || verdict "FAIL $count lines for chain $chain in $flow_log"
  length=$(echo "$lengths" | sed -n "s/^Scan chain $chain on [a-z_]*: \([0-9]*\) flops$/\1/p")
  plusargs+=("+flow_length$chain=$length")
done

# The bench flushes and waits for 4096 shifts, or twice the longest chain
# reported, so that a chain longer than reported still shows its length
longest=$(printf '%s\n' "${plusargs[@]}" | sed 's/.*=//' | sort -n | tail -1)
plusargs+=("+max_length=$(( longest * 2 > 4096 ? longest * 2 : 4096 ))")

# Sources
mkdir -p "$dir"
dir=$(realpath "$dir")
cat > "$dir/scan_shift.f" <<EOF
+define+FUNCTIONAL
-v $cells/sg13g2_udp.v
-v $cells/sg13g2_stdcell.v
-v $srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v
-v $srams/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
-v $srams/RM_IHPSG13_1P_256x32_c2_bm_bist.v
-v $srams/RM_IHPSG13_2P_256x32_c2_bm_bist.v
-v $srams/RM_IHPSG13_2P_512x32_c2_bm_bist.v
$netlist
$repo/tests/scan/scan_shift_tb.sv
EOF

# Run
start=$(date +%s)
$SIM_RUN "$dir/scan_shift.f" scan_shift_tb "${plusargs[@]}" > "$dir/scan_shift.log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
grep -E '^chain [0-9]+ on ' "$dir/scan_shift.log"

chains=$(grep -cE '^chain [0-9]+ on .*: ok$' "$dir/scan_shift.log")
if [ $status -eq 0 ] && [ "$chains" -eq 8 ] && grep -q '^SCAN PASS 8 chains$' "$dir/scan_shift.log" \
   && ! grep -q 'SCAN FAIL' "$dir/scan_shift.log"; then
  verdict "PASS 8 chains shifted at their flow lengths in ${seconds} s ($dir/scan_shift.log)"
fi
verdict "FAIL $chains of 8 chains ok, simulator exit $status, ${seconds} s ($dir/scan_shift.log)"
