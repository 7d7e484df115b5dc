#!/usr/bin/env bash
# Four-state reset simulation of the RTL or a netlist: four_state.sh FILELIST.f|NETLIST.v [DIR]
set -uo pipefail

verdict() {
  echo "four-state: $1"
  [ "${1%% *}" = PASS ]
  exit $?
}

[ $# -ge 1 ] || verdict "FAIL usage: four_state.sh FILELIST.f|NETLIST.v [DIR]"
source=$1
dir=${2:-build/four_state}
repo=$(cd "$(dirname "$0")/.." && pwd)
pdk_root=${PDK_ROOT:-/opt/pdk}
cells=$pdk_root/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
srams=$pdk_root/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

# The simulator's wrapper comes from the make include, called as
# $SIM_RUN FILELIST TOP [PLUSARGS]
[ -n "${SIM_RUN:-}" ] || verdict "FAIL no simulator given (SIM_RUN)"
[ -r "$source" ] || verdict "FAIL no source $source"
[ -r "$cells/sg13g2_stdcell.v" ] || verdict "FAIL no cell models in $cells"

# Design files. A .f list holds RTL paths relative to the current folder, and
# the RTL takes the kit's model of its clock gate cell from the cell library.
mkdir -p "$dir"
dir=$(realpath "$dir")
if [[ $source == *.f ]]; then
  kind=RTL
  design=()
  while read -r line; do
    [[ -z $line || $line == \#* ]] && continue
    path=$(realpath -e "$line" 2> /dev/null) || verdict "FAIL no file $line in $source"
    design+=("$path")
  done < "$source"
  [ ${#design[@]} -gt 0 ] || verdict "FAIL no files in $source"
else
  kind=netlist
  design=("$(realpath "$source")")
fi

{
  echo "+define+FUNCTIONAL"
  echo "-v $cells/sg13g2_udp.v"
  echo "-v $cells/sg13g2_stdcell.v"
  echo "-v $srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  echo "-v $srams/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
  echo "-v $srams/RM_IHPSG13_1P_256x32_c2_bm_bist.v"
  echo "-v $srams/RM_IHPSG13_2P_256x32_c2_bm_bist.v"
  echo "-v $srams/RM_IHPSG13_2P_512x32_c2_bm_bist.v"
  for define in ${RTL_DEFINES:-}; do
    echo "+define+$define"
  done
  printf '%s\n' "${design[@]}"
  echo "$repo/tests/reset/four_state_tb.sv"
} > "$dir/four_state.f"

# Run
start=$(date +%s)
$SIM_RUN "$dir/four_state.f" four_state_tb > "$dir/four_state.log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
grep -E '^[a-z0-9_]+: (known|X or Z)|^checked:|^not checked' "$dir/four_state.log"

if [ $status -eq 0 ] && grep -q '^FOUR-STATE PASS ' "$dir/four_state.log" \
   && ! grep -q 'FOUR-STATE FAIL' "$dir/four_state.log"; then
  verdict "PASS $kind, $(grep '^FOUR-STATE PASS ' "$dir/four_state.log" | sed 's/^FOUR-STATE PASS //'), ${seconds} s"
fi
verdict "FAIL $kind, $(grep -h '^FOUR-STATE FAIL ' "$dir/four_state.log" | sed "s/^FOUR-STATE FAIL //" || true), simulator exit $status, ${seconds} s ($dir/four_state.log)"
