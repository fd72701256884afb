#!/usr/bin/env bash
# Runs the own checks on a final database and each one's damaged input.
# A check that misses counts as open only where signoff/pending lists its
# key (a key without a colon); a damaged input that passes always fails.
#
#   scripts/own_checks.sh [make variables...]
#
# The make variables name the database: the base's by default, or a metal
# change's with FINAL (its folder), FINAL_TARGET (a target that checks for
# its files without rebuilding anything) and METAL_REVISION.
set -u

pending=signoff/pending
status=0

final=build/cardigan_cpe/final
for argument in "$@"; do
  case $argument in
    FINAL=*) final=${argument#FINAL=} ;;
  esac
done
echo "own checks on $final/final.odb"

checks=(
  scan_shift:check-scan-shift
  reset_x:check-reset-x
  clock_gating:check-gating
  slvt_share:check-vt
  utilization:check-util
  floorplan:check-final
  m7_tracks:check-routed
  skew:skew
  pin_table:pins-check
  cell_tables:cells-check
  macro_clocks:check-macro-clocks
  spares:check-spares
)
for entry in "${checks[@]}"; do
  key=${entry%%:*}
  target=${entry#*:}
  if make --no-print-directory "$@" "$target"; then
    echo "own $key: pass"
  elif [ -f "$pending" ] && grep -qE "^$key[[:space:]]" "$pending"; then
    echo "own $key: miss, listed in $pending"
  else
    echo "own $key: FAIL"
    status=1
  fi
done

for target in check-scan-shift-bad check-reset-x-bad check-gating-bad check-vt-bad check-util-bad \
    check-routed-bad check-skew-bad check-bad check-views-bad pins-check-bad cells-check-bad check-macro-clocks-bad check-spares-bad; do
  if make --no-print-directory "$@" "$target"; then
    echo "own $target: the damaged input fails"
  else
    echo "own $target: FAIL, the damaged input was not caught"
    status=1
  fi
done

exit $status
