#!/usr/bin/env bash
# Proves a patched copy of the RTL equal to the RTL at the ports: mutant_proof.sh PATCH DIR
#
# The golden side is gatesyn's word-level reference of rtl/, the candidate side the
# patched copy as tools/synth.tcl synthesizes it, with its stages as hints. Both designs
# start from both resets held together, as at power-up, both clocks count, scan_en and
# scan_mode are held at 0, and registers are free, so a register that differs inside is
# allowed as long as no output ever does. Only exit 0 is a proof.
#
# A derivative's mutant is proved against the derivative's RTL: both sides take the
# level's patch of rtl/ (RTL_PATCH) under the mutant, its swaps of the file list
# (RTL_SWAP, OLD=NEW by file name) and its defines (RTL_DEFINES).
set -euo pipefail

patch_file=$(realpath "$1")
level_patch=${RTL_PATCH:-none}
if [ "$level_patch" != none ]; then
  level_patch=$(realpath "$level_patch")
fi
dir=$2
tools=$(dirname "$(realpath "$0")")
root=$(dirname "$tools")

rm -rf "$dir"
mkdir -p "$dir/golden/rtl" "$dir/candidate/rtl" "$dir/ref" "$dir/net"
dir=$(realpath "$dir")

# Both copies of the RTL, in the order of the file list
cp "$root"/rtl/*.sv "$dir/golden/rtl/"
cp "$root"/rtl/*.sv "$dir/candidate/rtl/"
if [ "$level_patch" != none ]; then
  patch -s -d "$dir/golden" -p1 < "$level_patch"
  patch -s -d "$dir/candidate" -p1 < "$level_patch"
fi
patch -s -d "$dir/candidate" -p1 < "$patch_file"
while read -r line; do
  case $line in ''|\#*) continue ;; esac
  name=$(basename "$line")
  for swap in ${RTL_SWAP:-}; do
    if [ "$name" = "${swap%%=*}" ]; then
      name=${swap#*=}
    fi
  done
  echo "$dir/golden/rtl/$name" >> "$dir/golden/files.f"
  echo "$dir/candidate/rtl/$name" >> "$dir/candidate/files.f"
done < "$root/rtl/files.f"
defines=()
for define in ${RTL_DEFINES:-}; do
  defines+=(-D "$define")
done

# Golden reference
libs=()
for lib in $EQ_LIBS; do
  libs+=(--lib "$lib")
done
gatesyn ref --top khoper_eq "${libs[@]}" -G "N_LANES=${N_LANES:-2}" "${defines[@]}" \
  --findings "$dir/ref/findings.txt" -o "$dir/ref/ref.v" -f "$dir/golden/files.f" > "$dir/ref/ref.log" 2>&1 \
  || { tail -20 "$dir/ref/ref.log"; exit 5; }

# Candidate netlist
SYNTH_TOP=khoper_eq SYNTH_FILELIST="$dir/candidate/files.f" SYNTH_PARAMETERS="N_LANES=${N_LANES:-2}" \
SYNTH_DEFINES="${RTL_DEFINES:-}" \
SYNTH_OUT_DIR="$dir/candidate/synth" SYNTH_THREADS="${EQ_THREADS:-4}" \
  gatesyn "$tools/synth.tcl" > "$dir/candidate/synth.log" 2>&1 \
  || { tail -20 "$dir/candidate/synth.log"; exit 5; }
cp "$dir/candidate/synth/khoper_eq.v" "$dir/net/net.v"
cp -r "$dir/candidate/synth/stages" "$dir/st"

quoted_libs=$(for lib in $EQ_LIBS; do printf "'%s', " "$lib"; done | sed 's/, $//')
cat > "$dir/job.yaml" <<EOF
input_paths:
  - ['ref/ref.v', 'ref/ref.v.boxes']
  - ['net/net.v', 'ref/ref.v.boxes']
verilog_design1_top: 'khoper_eq'
verilog_design2_top: 'khoper_eq'
liberty_files: [$quoted_libs]
mode: reset
reset: {rst_core_n: 0, rst_fab_n: 0}
reset_cycles: ${EQ_RESET_CYCLES:-4}
unset_registers: ${EQ_UNSET_REGISTERS:-fixed}
golden_x: free
coarse_cells: true
clock: [clk_core, clk_fab]
control_rule: off
constants: {scan_en: 0, scan_mode: 0}
hints: ['st']
threads: ${EQ_THREADS:-4}
budget_wall_s: ${EQ_BUDGET:-1800}
report_json: 'report.json'
log_file: 'eqcheck.log'
EOF

cd "$dir"
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
grep -m1 'Verdict' run.log || tail -3 run.log
case $status in
  0) echo "mutant proof: EQUIVALENT, no port can show the change" ;;
  1) grep -m1 'Found difference for' run.log || true
     echo "mutant proof: NOT EQUIVALENT at the point above, a port or a pin of a boxed SRAM" ;;
  *) echo "mutant proof: NOT PROVED (exit $status), which is no proof" ;;
esac
exit $status
