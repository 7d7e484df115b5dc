#!/usr/bin/env bash
# Copy of the RTL whose st_mod_8psk flop has lost its reset: drop_reset.sh FILELIST DIR
set -euo pipefail

filelist=$1
dir=$2

rm -rf "$dir"
mkdir -p "$dir"
dir=$(realpath "$dir")
grep -v '^#' "$filelist" | grep . | while read -r source; do
  cp "$source" "$dir/"
  echo "$dir/$(basename "$source")"
done > "$dir/files.f"

# Exactly one line goes, or the copy is no test
pattern='^ *st_mod_8psk <= 1.b0;$'
count=$(grep -c "$pattern" "$dir/eq_ctrl.sv" || true)
if [ "$count" -ne 1 ]; then
  echo "drop_reset: $count reset lines of st_mod_8psk in eq_ctrl.sv, expected 1" >&2
  exit 1
fi
sed -i "/$pattern/d" "$dir/eq_ctrl.sv"
echo "drop_reset: st_mod_8psk in $dir/eq_ctrl.sv has no reset"
