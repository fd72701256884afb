# cardigan_cpe constraints, in ps and fF

# Sign-off names the mode, func or shift. The flow SDC sets "flow":
# functional timing with scan_en left free.
if {[info exists ::cpe_sdc_mode]} {
  set mode $::cpe_sdc_mode
} elseif {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} else {
  set mode func
}

# Clock
# The functional period is the speed grade's: 1000 ps for the 1.0 GHz grade
# and 833 ps for the 1.2 GHz grade. Each sign-off configuration gives it to
# its func mode as CPE_PERIOD, and the flow from the environment. Shift runs
# at 5 ns in both grades.
if {[info exists ::CPE_PERIOD]} {
  set func_period $::CPE_PERIOD
} elseif {[info exists ::env(CPE_PERIOD)]} {
  set func_period $::env(CPE_PERIOD)
} else {
  set func_period 1000
}
if {$func_period ni {1000 833}} {
  error "CPE_PERIOD is $func_period ps, not a speed grade's period (1000 or 833)"
}
set period [dict get [list func $func_period shift 5000 flow $func_period] $mode]
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Mode
# scan_en selects the scan input of every flop and opens every clock gate,
# so it is held at 0 for functional timing. In shift it is left free: its
# own net (about 15,000 SE and TE pins) is then timed at the 5 ns shift
# period with the 2.0 ns scan input budget, together with the shift paths
# through the scan multiplexers (plan, section Clocks and modes).
if {$mode eq "func"} {
  set_case_analysis 0 [get_ports scan_en]
}

# Port groups
set west_inputs  [get_ports {s_axis_tdata[*] s_axis_tuser[*] s_axis_tvalid s_axis_tlast}]
set west_outputs [get_ports s_axis_tready]
set east_inputs  [get_ports m_axis_tready]
set east_outputs [get_ports {m_axis_tdata[*] m_axis_tuser[*] m_axis_tvalid m_axis_tlast}]
set scan_inputs  [get_ports {scan_en scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
set reset_input  [get_ports rst_n]

# Drivers and loads
# The timing model sets cpe_sdc_no_drivers, because write_timing_model adds
# a port driver's delay to every arc behind that port.
if {![info exists ::cpe_sdc_no_drivers]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports clk]
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [concat $west_inputs $east_inputs $scan_inputs $reset_input]
}
set_load 4 [concat $west_outputs $scan_outputs]
set_load 10 $east_outputs

# OCV
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM views are typical only, so their arcs carry 10%.
set sram_cells [get_lib_cells {*/fakeram_256x64 */fakeregfile_32x46}]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late -cell_delay 1.10 $sram_cells

# Port budgets, from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# input stream, west
set_input_delay {*}$outside -max 400 $west_inputs
set_input_delay {*}$outside -min 0 $west_inputs
set_output_delay {*}$outside -max 400 $west_outputs
set_output_delay {*}$outside -min 0 $west_outputs

# output stream, east
set_input_delay {*}$outside -max 500 $east_inputs
set_input_delay {*}$outside -min 0 $east_inputs
set_output_delay {*}$outside -max 500 $east_outputs
set_output_delay {*}$outside -min 0 $east_outputs

# reset, south
set_input_delay {*}$outside -max 450 $reset_input
set_input_delay {*}$outside -min 0 $reset_input

# scan, south
set scan_budget [dict get {func 400 shift 2000 flow 400} $mode]
set_input_delay {*}$outside -max $scan_budget $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max $scan_budget $scan_outputs
set_output_delay {*}$outside -min 0 $scan_outputs

# Flow only
# scan_en is free here so that the shift paths are timed, but it changes
# only between shift and capture, one shift period ahead (5 ns: 5 cycles at
# 1.0 GHz, 6 at 1.2 GHz). Its paths to SE and to the clock gates get five
# cycles in both grades, so that repair does not fight a 15,000-pin net at
# the functional period. The sign-off shift mode times the
# same paths at the 5 ns period itself, which shows that the five cycles
# hold.
if {$mode eq "flow"} {
  set_multicycle_path 5 -setup -from [get_ports scan_en]
  set_multicycle_path 4 -hold -from [get_ports scan_en]
}
