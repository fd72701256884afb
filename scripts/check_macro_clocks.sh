#!/usr/bin/env bash
# SRAM clock pins against their accesses, in the RTL bench
#
# Usage: scripts/check_macro_clocks.sh
# CPE_MACRO_TESTS lists the bench tests (default: workload), each run with
# its plusargs from design.json. CPE_MACRO_RTL names another copy of rtl/,
# CPE_CHECK_WORK the build folder and CPE_CHECK_TIMEOUT the limit in seconds
# of each tool run.
set -uo pipefail

check_name=check_macro_clocks
root=$(cd "$(dirname "$0")/.." && pwd)
work=${CPE_CHECK_WORK:-build/checks_dev/macro_clocks}
time_limit=${CPE_CHECK_TIMEOUT:-1800}
tests=${CPE_MACRO_TESTS:-workload}
rtl=${CPE_MACRO_RTL:-$root/rtl}
pins_expected=10
failures=0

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
    stop "$(basename "$1") ran past $time_limit s, see $log"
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
bench=$root/tb/cpe_tb.sv
probe=$root/scripts/check_macro_clocks_probe.sv
for file in "${models[@]}" "${sources[@]}" "$bench" "$probe"; do
  [ -f "$file" ] || stop "$file not found"
done

# Same Verilator options as the sign-off bench
started=$(date +%s.%N)
rm -rf "$work/obj"
run "$work/verilate.log" verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= \
  --Mdir "$work/obj" --cc --main --exe --prefix Vbench --top-module cpe_tb -o bench \
  --x-initial unique --x-assign unique --output-groups 4 --output-split-cfuncs 1000 \
  -I"$root/tb" -I"$rtl" -I"$root" "${models[@]}" "${sources[@]}" "$bench" "$probe" ||
  stop "Verilator failed, see $work/verilate.log"

# The parent make's flags and variables must not reach the model's build.
run "$work/build.log" env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL \
  make -s -C "$work/obj" -f Vbench.mk -j 4 OPT_FAST=-O1 OPT_GLOBAL=-O1 OBJCACHE= ||
  stop "the C++ build failed, see $work/build.log"
[ -x "$work/obj/bench" ] || stop "no bench binary in $work/obj"
echo "ok   compiled $rtl with the probe in $(seconds_since "$started") s"

# One run per test
for test in $tests; do
  plusargs=$(python3 -c '
import json, sys
for entry in json.load(open(sys.argv[1]))["bench"]["plusargs"]:
    if entry.split()[0] == "+test=" + sys.argv[2]:
        print(entry)
        break
' "$root/design.json" "$test")
  if [ -z "$plusargs" ]; then
    flag "test $test is not a bench run of design.json"
    continue
  fi

  log=$work/run.$test.log
  started=$(date +%s.%N)
  # shellcheck disable=SC2086
  run "$log" "$work/obj/bench" +verilator+seed+1 $plusargs +period_ns=1
  status=$?
  elapsed=$(seconds_since "$started")
  if [ $status -ne 0 ]; then
    flag "$test: bench ended with status $status after $elapsed s, see $log"
  elif ! grep -qx 'BENCH PASS' "$log"; then
    flag "$test: bench did not pass ($(grep -m1 '^BENCH' "$log" || echo 'no BENCH line')) after $elapsed s, see $log"
  else
    echo "ok   $test ($plusargs): BENCH PASS, $(sed -nE 's/^([0-9]+) edges in.*/\1/p' "$log") edges in $elapsed s"
  fi

  pins=0
  idle_pins=0
  missed_pins=0
  declare -A seen=()
  while IFS= read -r line; do
    if ! [[ $line =~ ^macro_clock\ cpe_tb\.dut\.([^ ]+)\.u_(read_|write_)?clock_probe\ (clk|rclk|wclk)((\ [a-z_]+=[0-9.]+%?)+)$ ]]; then
      flag "$test: unparsed probe line: $line"
      continue
    fi
    macro=${BASH_REMATCH[1]}
    pin=${BASH_REMATCH[3]}
    fields=${BASH_REMATCH[4]}

    required="cycles edges share idle_edges scan_edges missed read write address_changes address_idle_changes enable_changes enable_idle_changes"
    case $pin in
      clk) required="$required sweep readback write_back slot_read data_changes data_idle_changes" ;;
      wclk) required="$required data_changes data_idle_changes mask_changes mask_idle_changes" ;;
    esac
    declare -A value=()
    for pair in $fields; do
      value[${pair%%=*}]=${pair#*=}
    done
    missing=""
    for key in $required; do
      case $key in
        share) [[ ${value[$key]:-} =~ ^[0-9]+\.[0-9]+%$ ]] || missing="$missing $key" ;;
        *) [[ ${value[$key]:-} =~ ^[0-9]+$ ]] || missing="$missing $key" ;;
      esac
    done
    if [ -n "$missing" ]; then
      flag "$test: probe line of $macro $pin without a valid$missing"
      unset value
      continue
    fi
    if [ -n "${seen[$macro $pin]:-}" ]; then
      flag "$test: $macro $pin reported twice"
    fi
    seen[$macro $pin]=1
    pins=$((pins + 1))

    echo "macro $macro $pin$fields"
    if [ "${value[idle_edges]}" -ne 0 ] || [ "${value[missed]}" -ne 0 ]; then
      flag "$test $macro $pin: ${value[idle_edges]} idle edges, ${value[missed]} missed accesses in ${value[cycles]} cycles"
      [ "${value[idle_edges]}" -ne 0 ] && idle_pins=$((idle_pins + 1))
      [ "${value[missed]}" -ne 0 ] && missed_pins=$((missed_pins + 1))
    else
      echo "ok   $test $macro $pin: ${value[edges]} edges in ${value[cycles]} cycles (${value[share]}), none idle, none missed"
    fi
    unset value
  done < <(grep '^macro_clock' "$log")
  unset seen

  if [ $pins -ne $pins_expected ]; then
    flag "$test: $pins macro clock pins reported, $pins_expected expected, see $log"
  fi
  if [ $idle_pins -ne 0 ]; then
    flag "$test: idle edges at $idle_pins of $pins macro clock pins"
  fi
  if [ $missed_pins -ne 0 ]; then
    flag "$test: missed accesses at $missed_pins of $pins macro clock pins"
  fi
done

finish
