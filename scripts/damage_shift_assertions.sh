#!/usr/bin/env bash
# Writes a copy of rtl/ whose assertions stay armed through scan shift
#
# Usage: scripts/damage_shift_assertions.sh DEST
set -uo pipefail

[ $# -eq 1 ] || { echo "usage: $0 DEST" >&2; exit 2; }
dest=$1
rtl=$(cd "$(dirname "$0")/../rtl" && pwd) || { echo "FAIL rtl/ not found" >&2; exit 1; }

rm -rf "$dest"
mkdir -p "$dest" || { echo "FAIL cannot make $dest" >&2; exit 1; }
cp -p "$rtl"/* "$dest"/ || { echo "FAIL cannot copy $rtl to $dest" >&2; exit 1; }

# A shift edge no longer disarms the checks, and scan_en leaves checks_on.
disarm="checks_armed <= 1'b0;"
guard="assign checks_on = checks_armed & ~reset & ~scan_en;"
unguarded="assign checks_on = checks_armed & ~reset;"
for module in cpe_egress cpe_idft cpe_ingress cpe_lane cpe_read_skid cpe_reduce cpe_sequencer cpe_tap_select; do
  file=$dest/$module.sv
  [ -f "$file" ] || { echo "FAIL $file not found" >&2; exit 1; }
  for line in "$disarm" "$guard"; do
    count=$(grep -cF "$line" "$file")
    if [ "$count" -ne 1 ]; then
      echo "FAIL $count lines in $file hold '$line', 1 expected" >&2
      exit 1
    fi
  done

  sed -i -e "s/checks_armed <= 1'b0;/checks_armed <= checks_armed;/" \
    -e 's/assign checks_on = checks_armed & ~reset & ~scan_en;/assign checks_on = checks_armed \& ~reset;/' "$file"
  if grep -qF "$disarm" "$file" || grep -qF "$guard" "$file" || ! grep -qF "$unguarded" "$file"; then
    echo "FAIL the guard in $file was not undone" >&2
    exit 1
  fi
  echo "damage: $module keeps its checks armed through scan_en"
done
