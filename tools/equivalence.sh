#!/usr/bin/env bash
# Proves a layout netlist equal to the RTL: equivalence.sh NETLIST STAGES DIR

# The netlist must already lack the scan outputs, because the reference drops
# them too: the RTL ties them low and the layout drives them from the chains.
set -euo pipefail

netlist=$1
stages=$2
dir=$3
tools=$(dirname "$(realpath "$0")")

rm -rf "$dir"
mkdir -p "$dir/ref" "$dir/net"
dir=$(realpath "$dir")
cp "$netlist" "$dir/net/net.v"
cp -r "$stages" "$dir/st"

libs=()
for lib in $EQ_LIBS; do
  libs+=(--lib "$lib")
done
parameters=()
for assignment in ${EQ_PARAMETERS:-}; do
  parameters+=(-G "$assignment")
done
gatesyn ref --top "$EQ_TOP" "${libs[@]}" "${parameters[@]}" --remove-port scan_out \
  --findings "$dir/ref/findings.txt" -o "$dir/ref/ref.v" -f "$EQ_FILELIST" > "$dir/ref/ref.log" 2>&1

quoted_libs=$(for lib in $EQ_LIBS; do printf "'%s', " "$lib"; done | sed 's/, $//')
clocks=$(for clock in $EQ_CLOCKS; do printf "%s, " "$clock"; done | sed 's/, $//')
sed -e "s|@TOP@|$EQ_TOP|g" -e "s|@LIBS@|$quoted_libs|" -e "s|@CLOCKS@|$clocks|" \
    -e "s|@THREADS@|${EQ_THREADS:-2}|" -e "s|@BUDGET@|${EQ_BUDGET:-1200}|" \
    "$tools/eqcheck.yaml.in" > "$dir/job.yaml"

cd "$dir"
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
tail -5 run.log
case $status in
  0) echo "equivalence: proved" ;;
  1) echo "equivalence: FAILED, the netlist differs from the RTL" ;;
  *) echo "equivalence: NOT PROVED (exit $status), which counts as a failure" ;;
esac
exit $status
