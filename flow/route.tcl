# Routing: global route and its timing judgement, then detailed route
#
# CPE_ROUTE_STEP is global (7_cts to 8_global_route) or detail
# (8_global_route to 9_route).

set flow_dir [file dirname [file normalize [info script]]]
set platform_dir [file join $::env(FLOW_HOME) platforms asap7]
set results $::env(CPE_RESULTS)
set reports [file join $results reports]
file mkdir $reports
source [file join $platform_dir liberty_suppressions.tcl]
set step $::env(CPE_ROUTE_STEP)

# Kit views at SS and FF
set vt_tags [expr {[info exists ::env(CPE_VT)] ? $::env(CPE_VT) : {L R}}]
set lib_dir [file join $platform_dir lib NLDM]
define_corners slow fast
foreach {corner pvt} {slow SS fast FF} {
  foreach tag $vt_tags {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
      set lib [lindex [lsort [glob [file join $lib_dir asap7sc7p5t_${group}_${tag}VT_${pvt}_nldm_2*]]] 0]
      read_liberty -corner $corner $lib
    }
  }
  foreach macro {fakeram_256x64 fakeregfile_32x46} {
    read_liberty -corner $corner [file join $lib_dir $macro.lib]
  }
}

read_db [file join $results [dict get {global 7_cts detail 8_global_route} $step].odb]
set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}]
set ::clock_tree_built 1
source [file join $flow_dir vt_cap.tcl]
read_sdc [file join $flow_dir cardigan_cpe_flow.sdc]
set_propagated_clock [all_clocks]
source [file join $platform_dir setRC.tcl]

proc report_corners {stage} {
  global reports
  set report [file join $reports ${stage}_timing.txt]
  set channel [open $report w]
  foreach {corner side} {slow max fast max slow min fast min} {
    set scene [sta::find_scene $corner]
    set slack [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]
    set tns [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]
    set line [format "%s: %s %s WNS %.1f ps TNS %.1f ps" $stage $corner [expr {$side eq "max" ? "setup" : "hold"}] $slack $tns]
    puts $line
    puts $channel $line
  }
  close $channel
  report_checks -path_delay max -scenes slow -group_path_count 5 -format full_clock_expanded -digits 1 >> $report
  report_checks -path_delay min -scenes fast -group_path_count 5 -format full_clock_expanded -digits 1 >> $report
}

# Signals on M2 to M7, clocks from M4. M1 carries only the cells' pins.
set_routing_layers -signal M2-M7 -clock M4-M7

if {$step eq "global"} {
  # Delay line
  # The delay line's own grid leaves 0.192 um between its wide M6 straps.
  # Wires to the west pins that crossed the macro there broke the wide-metal
  # spacing or touched a strap at its edges (2 to 6 faults left after every
  # pass), so M6 over the macro is closed to signals. The pins in front of it
  # are reached on M4 around its north and south ends.
  set line_box [[[ord::get_db_block] findInst u_idft/u_line/u_macro] getBBox]
  odb::dbObstruction_create [ord::get_db_block] [[[ord::get_db] getTech] findLayer M6] \
    [$line_box xMin] [$line_box yMin] [$line_box xMax] [$line_box yMax]

  # Layer adjustments
  # M2 takes the pin access of 120,000 cells, so it gets the largest
  # reserve. The reserved M7 bands are routing blockages already.
  set_global_routing_layer_adjustment M2 0.5
  set_global_routing_layer_adjustment M3 0.3
  set_global_routing_layer_adjustment M4-M7 0.2

  # The router fails on any overflow left after its congestion passes. The
  # database is kept for a look at the report.
  set congestion [file join $reports 8_congestion.rpt]
  if {[catch {global_route -congestion_iterations 50 -congestion_report_file $congestion -verbose} message]} {
    write_db [file join $results 8_global_route_overflow.odb]
    error "global route overflows ($message), see $congestion"
  }

  # Repair on routed estimates
  # Setup reads about 30 ps worse on global routes than on placement
  # estimates. The changed nets are routed again incrementally.
  estimate_parasitics -global_routing
  report_corners 8_global_route_before_repair
  global_route -start_incremental
  repair_design -slew_margin 15 -cap_margin 10
  repair_timing -setup -skip_pin_swap -verbose
  hold_slvt_cap global_route
  repair_timing -hold -hold_margin 5 -verbose
  detailed_placement
  check_placement -verbose
  global_route -end_incremental -congestion_report_file $congestion
  write_db [file join $results 8_global_route.odb]

  estimate_parasitics -global_routing
  report_corners 8_global_route

  # Detailed routing starts only within 50 ps of setup closure
  set setup [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] max]]
  if {$setup < -50} {
    error "setup misses by more than 50 ps after global route"
  }
} else {
  # Detailed route
  # The router's own report is written every five passes, so that a run
  # that does not converge can be judged before it ends.
  source [file join $flow_dir reroute.tcl]
  detailed_route \
    -output_drc [file join $reports 9_route_drc.rpt] \
    -drc_report_iter_step 5 \
    -verbose 1
  reroute_violations [file join $reports 9_route_drc.rpt]

  # The kit's technology LEF has no antenna rules, so this is only a record.
  check_antennas -report_file [file join $reports 9_route_antennas.txt]

  set violations [drt::detailed_route_num_drvs]
  write_db [file join $results 9_route.odb]
  puts "9_route: $violations router violations"
}
