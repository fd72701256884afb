#!/usr/bin/env bash
# RTL assertions through scan shift, then reset and a check at the ports
#
# Usage: scripts/check_shift_assertions.sh
# CPE_SHIFT_LANES lists the lane counts (default: 4 2), CPE_SHIFT_RTL names
# another copy of rtl/, CPE_SHIFT_DEFINES adds Verilator options (for RTL
# without the assertion guard, -DNO_CHECK_PROBE), CPE_SHIFT_ARGS adds plusargs
# to every bench run, CPE_CHECK_WORK is the build folder, CPE_CHECK_TIMEOUT
# the limit in seconds of each tool run and CPE_CHECK_JOBS the compile threads.
set -uo pipefail

check_name=check_shift_assertions
root=$(cd "$(dirname "$0")/.." && pwd)
work=${CPE_CHECK_WORK:-build/test/shift_assertions}
time_limit=${CPE_CHECK_TIMEOUT:-600}
lane_counts=${CPE_SHIFT_LANES:-4 2}
rtl=${CPE_SHIFT_RTL:-$root/rtl}
bench_args=${CPE_SHIFT_ARGS:-}
defines=${CPE_SHIFT_DEFINES:-}
jobs=${CPE_CHECK_JOBS:-4}
failures=0

# Bench runs, each from a random power-on state. The second resets for the
# one edge that the specification allows as its minimum.
runs=("+seed=1" "+seed=2 +reset_edges=1" "+seed=3 +shift_edges=4000 +free_edges=2000")

finish() {
  if [ "$failures" -eq 0 ]; then
    echo "$check_name: pass"
    exit 0
  fi
  echo "$check_name: fail"
  exit 1
}

stop() {
  echo "FAIL $1"
  failures=$((failures + 1))
  finish
}

flag() {
  echo "FAIL $1"
  failures=$((failures + 1))
}

# Runs a tool under the time limit, with its output in a log
run() {
  local log=$1
  shift
  timeout "$time_limit" "$@" > "$log" 2>&1
  local status=$?
  if [ $status -eq 124 ]; then
    echo "FAIL $(basename "$log" .log) ran past $time_limit s, see $log"
    failures=$((failures + 1))
  fi
  return $status
}

seconds_since() {
  awk -v start="$1" -v now="$(date +%s.%N)" 'BEGIN { printf "%.1f", now - start }'
}

# Tools and inputs
for tool in verilator make timeout python3 awk; do
  command -v $tool > /dev/null || stop "$tool not found"
done
verilator --version | grep -q '^Verilator 5\.' || stop "Verilator 5 not found ($(verilator --version))"
[ -n "$lane_counts" ] || stop "no lane counts given"

mkdir -p "$work" || stop "cannot make $work"
work=$(cd "$work" && pwd)
[ -d "$rtl" ] || stop "RTL folder $rtl not found"
rtl=$(cd "$rtl" && pwd)
[ -f "$root/design.json" ] || stop "design.json not found"
cd "$root" || stop "cannot enter $root"

sources=()
while IFS= read -r file; do
  case $file in
    rtl/*) sources+=("$rtl/${file#rtl/}") ;;
    *) sources+=("$root/$file") ;;
  esac
done < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$root/design.json")
[ ${#sources[@]} -gt 0 ] || stop "no RTL files in design.json"

# Kit cells that the RTL instantiates, and the macros
models=("$root/sim/ICGx1_ASAP7_75t_R.v" "$root/sim/TIEHIx1_ASAP7_75t_R.v" "$root/sim/TIELOx1_ASAP7_75t_R.v"
  "$root/sim/fakeram_256x64.v" "$root/sim/fakeregfile_32x46.v")
bench=$root/tb/cpe_shift_tb.sv
for file in "${models[@]}" "${sources[@]}" "$bench"; do
  [ -f "$file" ] || stop "$file not found"
done

for lanes in $lane_counts; do
  case $lanes in
    2 | 4) ;;
    *) flag "LANES=$lanes is not built, only 4 and 2"; continue ;;
  esac

  # The sign-off bench's Verilator options, assertions on
  started=$(date +%s.%N)
  obj=$work/lanes$lanes
  rm -rf "$obj"
  # shellcheck disable=SC2086
  if ! run "$work/build.lanes$lanes.log" env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL \
    verilator --binary --timing --assert --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= \
    --x-initial unique --x-assign unique --output-groups 4 --output-split-cfuncs 1000 \
    --build-jobs "$jobs" -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1 OBJCACHE=" \
    --Mdir "$obj" --prefix Vshift --top-module cpe_shift_tb -o shift -GLANES="$lanes" $defines \
    -I"$rtl" -I"$root" "${models[@]}" "${sources[@]}" "$bench"; then
    flag "LANES=$lanes: the Verilator build failed, see $work/build.lanes$lanes.log"
    continue
  fi
  if [ ! -x "$obj/shift" ]; then
    flag "LANES=$lanes: no bench binary in $obj"
    continue
  fi
  echo "ok   LANES=$lanes: compiled $rtl in $(seconds_since "$started") s"

  for entry in "${runs[@]}"; do
    name=${entry%% *}
    name=${name#+}
    seed=${name#seed=}
    log=$work/run.lanes$lanes.$name.log
    started=$(date +%s.%N)
    # shellcheck disable=SC2086
    run "$log" "$obj/shift" +verilator+seed+$seed +verilator+rand+reset+2 $entry $bench_args
    status=$?
    elapsed=$(seconds_since "$started")

    # The bench's own last line, above Verilator's report lines ("- ...")
    last=$(grep -v '^- ' "$log" | tail -n 1)
    assertion=$(grep -m1 -E '%Error|Assertion failed' "$log")
    if [ -n "$assertion" ]; then
      # The bench's phase lines before the first error place it.
      phase=$(awk '/%Error|Assertion failed/ { exit }
        /^(power-on reset|shift|free|reset after shift|check):/ { sub(/:.*/, ""); phase = $0 }
        END { print phase }' "$log")
      flag "LANES=$lanes $entry: ${phase:-power-on reset}: $assertion"
    fi
    bench_failure=$(grep -m1 '^FAIL ' "$log")
    if [ -n "$bench_failure" ]; then
      flag "LANES=$lanes $entry: ${bench_failure#FAIL }"
    fi
    if [ $status -ne 0 ]; then
      flag "LANES=$lanes $entry: bench ended with status $status after $elapsed s, see $log"
    elif [ "$last" != "SHIFT PASS" ]; then
      flag "LANES=$lanes $entry: bench did not pass (${last:-no output}), see $log"
    elif ! grep -q '^shift: scan_en high from edge' "$log"; then
      flag "LANES=$lanes $entry: no shift in $log"
    elif [ -z "$assertion" ]; then
      echo "ok   LANES=$lanes $entry: $(grep -m1 '^check: ' "$log" | sed 's/^check: //'), SHIFT PASS in $elapsed s"
    fi
  done
done

finish
