#!/usr/bin/env bash
# Writes a copy of rtl/ in which every bank macro's clock runs free
#
# Usage: scripts/damage_macro_clocks.sh DEST
set -uo pipefail

[ $# -eq 1 ] || { echo "usage: $0 DEST" >&2; exit 2; }
dest=$1
rtl=$(cd "$(dirname "$0")/../rtl" && pwd) || { echo "FAIL rtl/ not found" >&2; exit 1; }

rm -rf "$dest"
mkdir -p "$dest" || { echo "FAIL cannot make $dest" >&2; exit 1; }
cp -p "$rtl"/* "$dest"/ || { echo "FAIL cannot copy $rtl to $dest" >&2; exit 1; }

# The bank gate's enable tied high
wrapper=$dest/cpe_sram_256x64.sv
pattern='\.enable      (chip_enable)'
count=$(grep -c "$pattern" "$wrapper")
if [ "$count" -ne 1 ]; then
  echo "FAIL $count matches of the bank gate enable in $wrapper, 1 expected" >&2
  exit 1
fi
sed -i "s/$pattern/.enable      (1'b1)/" "$wrapper"
if grep -q "$pattern" "$wrapper" || ! grep -q "\.enable      (1'b1)" "$wrapper"; then
  echo "FAIL the bank gate enable in $wrapper was not replaced" >&2
  exit 1
fi
echo "damage: u_macro_gate enable tied to 1'b1 in $wrapper"
