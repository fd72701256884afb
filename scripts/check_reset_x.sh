#!/usr/bin/env bash
# Four-state reset simulation of the gate netlist in Icarus
#
# Usage: scripts/check_reset_x.sh
# CPE_CHECK_DB names the database (default: the final one), CPE_CHECK_WORK
# the folder for the netlist, models and logs, CPE_RESET_AFTER the cycles
# checked after release (default 300) and CPE_CHECK_TIMEOUT the limit in
# seconds of each tool run.
set -uo pipefail

check_name=check_reset_x
database=${CPE_CHECK_DB:-build/cardigan_cpe/final/final.odb}
work=${CPE_CHECK_WORK:-build/checks/reset_x}
time_limit=${CPE_CHECK_TIMEOUT:-1800}
after=${CPE_RESET_AFTER:-300}
source "$(dirname "$0")/gate_check.sh"

compile_netlist "$scripts/check_reset_x_tb.sv"
simulate check_reset_x_tb +after=$after
[ "$(grep -cE '^(ok|FAIL) +(s_axis_tready|m_axis_tvalid|m_axis_tlast|m_axis_tuser) (known|unknown)' "$work/simulation.log")" -eq 4 ] ||
  stop "simulation did not report all four control outputs, see $work/simulation.log"
grep -qE '^(ok|FAIL) +s_axis_tready (and|or) m_axis_tvalid' "$work/simulation.log" ||
  stop "simulation did not report the handshakes after edge r, see $work/simulation.log"

finish
