# ECO on the routed database: repair on extracted parasitics, then
# incremental routing of the nets that changed

set flow_dir [file dirname [file normalize [info script]]]
set platform_dir [file join $::env(FLOW_HOME) platforms asap7]
set results $::env(CPE_RESULTS)
set reports [file join $results reports]
file mkdir $reports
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

read_db [file join $results 9_route.odb]
set block [ord::get_db_block]
set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}]
set ::clock_tree_built 1
source [file join $flow_dir vt_cap.tcl]
read_sdc [file join $flow_dir cardigan_cpe_flow.sdc]
set_propagated_clock [all_clocks]
source [file join $platform_dir setRC.tcl]
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.3
set_global_routing_layer_adjustment M4-M7 0.2

# Decap and fill
# In a repaired database decap goes in only after the hold buffers are
# legalized, since in the free sites before the repair it would leave them no
# room. The placer must close every gap, so fill cells take what the decap
# cells leave.
proc place_decap {} {
  global vt_tags
  set masters {}
  foreach tag $vt_tags {
    foreach size {10 6 4 2 1} {
      lappend masters DECAPx${size}_ASAP7_75t_$tag
    }
  }
  foreach tag $vt_tags {
    lappend masters FILLER_ASAP7_75t_$tag FILLERxp5_ASAP7_75t_$tag
  }
  filler_placement $masters
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set decaps 0
  set fillers 0
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match DECAP* [$master getName]]} {
      incr decaps
      set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    } elseif {[string match FILLER* [$master getName]]} {
      incr fillers
    }
  }
  puts [format "10_eco: %d decap cells (%.1f um2), %d fill cells" $decaps $area $fillers]
}

# Routed database with decap and fill, kept if there is nothing to mend
# Extraction drops the router's patches, so this copy is written ahead of it
# and the cells are taken out again for the repair.
place_decap
check_placement -verbose
set kept [file join $results 10_eco_kept.odb]
write_db $kept
remove_fillers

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
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
}

# Extracted parasitics, as sign-off reads them
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file [file join $platform_dir rcx_patterns.rules]
set spef [file join $results 10_eco_before.spef]
write_spef $spef
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}
report_corners 10_eco_before

# Nothing to mend: the routed database goes on with decap and fill only
set worst_setup [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] max]]
set worst_hold [expr {min([sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] min]],
                          [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene fast] min]])}]
sta::redirect_string_begin
report_check_types -max_slew -max_capacitance -max_fanout -violators
set electrical [sta::redirect_string_end]
if {$worst_setup >= 0 && $worst_hold >= 0 && ![string match *VIOLATED* $electrical]} {
  file rename -force $kept [file join $results 10_eco.odb]
  puts "10_eco: no violation on extracted parasitics, routed database kept with decap and fill"
  exit
}
file delete $kept

# Pins, masters and places of every net before the repair
proc net_signature {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation]]
  }
  return [lsort $pins]
}

set before {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  dict set before [$net getName] [net_signature $net]
}
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# Early leaves on failing paths
# The clock tree stage delays early leaves to bring the skew in, and a
# register there that launches a failing path loses the buffer's delay of
# setup (the tap selector's ending_threshold into product_high, -12.9 ps on
# the closure run's routed database). Such registers go back ahead of their
# leaf buffer, one level, and a buffer left without a load is removed.
proc launch_slack {inst} {
  set worst 1e9
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set slack [get_property [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"] slack_max]
    if {[string is double -strict $slack]} {
      set worst [expr {min($worst, $slack)}]
    }
  }
  return $worst
}
set bypassed 0
set removed_buffers 0
foreach buffer [$block getInsts] {
  if {![string match leaf_delay_* [$buffer getName]]} continue
  set input_net [[$buffer findITerm A] getNet]
  set output_net [[$buffer findITerm Y] getNet]
  if {$input_net eq "NULL" || $output_net eq "NULL"} continue
  set moving {}
  foreach iterm [$output_net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[[$inst getMaster] isSequential] && [launch_slack $inst] < 0} {
      lappend moving $iterm
    }
  }
  foreach iterm $moving {
    $iterm disconnect
    $iterm connect $input_net
    puts [format "10_eco: %s ahead of %s" [[$iterm getInst] getName] [$buffer getName]]
    incr bypassed
  }
  if {[llength $moving] && [llength [$output_net getITerms]] == 1} {
    [$buffer findITerm A] disconnect
    [$buffer findITerm Y] disconnect
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output_net
    incr removed_buffers
  }
}
puts "10_eco: $bypassed registers moved ahead of their leaf buffer, $removed_buffers buffers removed"

# Repair
# Slew and capacitance first, then setup at SS and hold at both corners with
# a margin for the nets that are estimated until they are routed.
# The global router holds no routes after read_db on some versions. Its
# guides are then made afresh for every net once the repair is done.
set incremental [expr {![catch {global_route -start_incremental} message]}]
if {!$incremental} {
  puts "10_eco: no incremental global route ($message), full global route after the repair"
}
# The margins cover the difference between this extraction and sign-off's
# on long nets: the first full pass ended with six pins at 321 to 324 ps
# where the flow read them just under 320.
repair_design -slew_margin 15 -cap_margin 10 -verbose
repair_timing -setup -skip_pin_swap -verbose
hold_slvt_cap eco
repair_timing -hold -hold_margin 8 -verbose

# Only new and resized cells move in legalisation.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst isFixed] || ![dict exists $masters $name]} continue
  if {[dict get $masters $name] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Every signal wire is removed and the nets are routed again from their
# guides. Routing only the changed nets over the kept wires left the router
# with millions of violations, because it treats the kept wires as routes of
# its own.
set changed 0
set removed 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [net_signature $net]} {
    incr changed
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr removed
  }
}
puts "10_eco: [expr {[llength [$block getInsts]] - [dict size $masters]}] cells added, $changed nets changed, $removed nets to route again"

place_decap
check_placement -verbose

if {$incremental} {
  global_route -end_incremental
} else {
  global_route -congestion_iterations 50 -verbose
}


source [file join $flow_dir reroute.tcl]
detailed_route \
  -output_drc [file join $reports 10_eco_drc.rpt] \
  -drc_report_iter_step 5 \
  -verbose 1
reroute_violations [file join $reports 10_eco_drc.rpt]

set violations [drt::detailed_route_num_drvs]
write_db [file join $results 10_eco.odb]
puts "10_eco: $violations router violations"
