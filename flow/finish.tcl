# Fill, supplies, final database and hand-off netlist, extracted timing

set flow_dir [file dirname [file normalize [info script]]]
set platform_dir [file join $::env(FLOW_HOME) platforms asap7]
set results $::env(CPE_RESULTS)
set reports [file join $results reports]
set final $::env(CPE_FINAL)
file mkdir $reports $final
source [file join $platform_dir liberty_suppressions.tcl]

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

read_db [file join $results 10_eco.odb]
set block [ord::get_db_block]

# Fill every free site, so that the wells and rails run unbroken
set fillers {}
foreach tag $vt_tags {
  lappend fillers FILLER_ASAP7_75t_$tag FILLERxp5_ASAP7_75t_$tag
}
filler_placement $fillers
check_placement -verbose

# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
check_power_grid -net VDD
check_power_grid -net VSS

# The router's patches are dropped by extraction, so the views are written
# first.
write_db [file join $final final.odb]
write_def [file join $final final.def]
set physical {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^(FILLER|TAPCELL|DECAP)} [$master getName]]} {
    lappend physical [$master getName]
  }
}
write_verilog -remove_cells [lsort -unique $physical] [file join $final final.v]

# Extracted timing at SS and FF
set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}]
set ::clock_tree_built 1
read_sdc [file join $flow_dir cardigan_cpe_flow.sdc]
set_propagated_clock [all_clocks]
source [file join $platform_dir setRC.tcl]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file [file join $platform_dir rcx_patterns.rules]
write_spef [file join $final final.spef]
foreach corner {slow fast} {
  read_spef -corner $corner [file join $final final.spef]
}

set report [file join $reports final_timing.txt]
set channel [open $report w]
foreach {corner side} {slow max fast max slow min fast min} {
  set scene [sta::find_scene $corner]
  set slack [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]
  set tns [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]
  set line [format "final: %s %s WNS %.1f ps TNS %.1f ps" $corner [expr {$side eq "max" ? "setup" : "hold"}] $slack $tns]
  puts $line
  puts $channel $line
}
close $channel
report_checks -path_delay max -scenes slow -group_path_count 5 -format full_clock_expanded -digits 1 >> $report
report_checks -path_delay min -scenes fast -group_path_count 5 -format full_clock_expanded -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

set cells 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^(FILLER|TAPCELL|DECAP)} $name]} {
    incr cells
  }
}
puts "final: $cells cells without fill, decap and taps"
report_design_area
