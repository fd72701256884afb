# Nets that the router leaves with violations are routed again from their
# guides, twice at most. The release 1.3 RTL's ECO route on the 1.0 GHz flow
# kept one M6 spacing fault between VSS and s_axis_tuser[13] through all of
# its sixty passes, and the stage then wrote it.
proc reroute_violations {report} {
  set block [ord::get_db_block]
  for {set round 0} {$round < 2 && [drt::detailed_route_num_drvs] > 0} {incr round} {
    set channel [open $report]
    set names [lsort -unique [regexp -all -inline {net:[^ \t\n]+} [read $channel]]]
    close $channel
    set rerouted 0
    foreach entry $names {
      set net [$block findNet [string range $entry 4 end]]
      if {$net eq "NULL" || [$net isSpecial]} continue
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr rerouted
      }
    }
    if {!$rerouted} {
      return
    }
    puts "route: [drt::detailed_route_num_drvs] violations left, $rerouted nets routed again"
    detailed_route -output_drc $report -verbose 1
  }
}
