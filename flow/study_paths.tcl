# Setup slack at SS by path class, for the speed grade study

proc fail {message} {
  puts "FAIL study: $message"
  exit 1
}

# Inputs
foreach name {CPE_STUDY_DB CPE_STUDY_REPORT CPE_PERIOD CPE_RESULTS FLOW_HOME} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set database $::env(CPE_STUDY_DB)
if {![file isfile $database]} {
  fail "database $database not found"
}
set report $::env(CPE_STUDY_REPORT)
if {![file isdirectory [file dirname $report]]} {
  fail "folder of $report not found"
}
set clocks [expr {[info exists ::env(CPE_STUDY_CLOCKS)] ? $::env(CPE_STUDY_CLOCKS) : "ideal"}]
if {$clocks ni {ideal propagated}} {
  fail "CPE_STUDY_CLOCKS is '$clocks', not ideal or propagated"
}
set sram_read_clocks {fakeram_256x64 clk fakeregfile_32x46 rclk}
set spine_units {u_norm u_reduce u_sequencer}

# Unit of a pin: the first level of its instance name
proc unit_of {name} {
  set parts [split $name /]
  if {[llength $parts] < 3} {
    return top
  }
  return [lindex $parts 0]
}

proc is_lane {unit} {
  return [regexp {^g_lane\[\d+\]\.u_lane$} $unit]
}

# Path classes
# Each endpoint's worst path goes to the first class below whose test it
# passes, so the order matters: the stall and reset registers come first,
# because their fan-out reaches into every unit.
proc path_class {start start_unit start_master end end_unit} {
  global spine_units sram_read_clocks

  # stall: from stall_request or a region's stall register
  if {[regexp {^[^/]+/stall(_request)?(\$|$)} $start]} {
    return stall
  }

  # reset: from rst_n, the first reset stage or a region's reset register
  if {$start eq "rst_n" || [regexp {^([^/]+/reset|reset_s1)(\$|$)} $start]} {
    return reset
  }

  # m_axis_tready: from the port
  if {$start eq "m_axis_tready"} {
    return tready
  }

  # SRAM read: from a macro's read clock
  if {[dict exists $sram_read_clocks $start_master]} {
    return sram
  }

  # step and reduction: between a lane and the spine, either way
  if {([is_lane $start_unit] && $end_unit in $spine_units) || ($start_unit in $spine_units && [is_lane $end_unit])} {
    return step
  }

  # transform: from or to u_idft
  if {"u_idft" in [list $start_unit $end_unit]} {
    return transform
  }

  # normalization: from or to u_norm
  if {"u_norm" in [list $start_unit $end_unit]} {
    return norm
  }

  # lane passes: from a lane to a lane
  if {[is_lane $start_unit] && [is_lane $end_unit]} {
    return lane
  }

  # other port paths
  if {"port" in [list $start_unit $end_unit]} {
    return ports
  }
  return other
}

set titles {
  stall     "1 stall"
  step      "2 step and reduction"
  sram      "3 SRAM read"
  transform "4 transform"
  norm      "5 normalization"
  tready    "6 m_axis_tready"
  reset     "7 reset"
  lane      "8 lane passes"
  ports     "9 other port paths"
  other     "10 other"
}
set rules {
  stall     "start at u_egress/stall_request or a region's stall register"
  step      "one end in a lane, the other in u_norm, u_reduce or u_sequencer"
  sram      "start at a fakeram_256x64 or fakeregfile_32x46 read clock"
  transform "start or end in u_idft"
  norm      "start or end in u_norm"
  tready    "start at the port m_axis_tready"
  reset     "start at rst_n, reset_s1 or a region's reset register"
  lane      "both ends in lanes, the same or neighbours"
  ports     "start or end at any other port"
  other     "none of the above"
}

proc append_report {text} {
  global report
  set channel [open $report a]
  puts $channel $text
  close $channel
}

proc ps {value} {
  return [format %.1f $value]
}

# Late arrival of the rising clock at a pin, in ps
proc clock_arrival {pin} {
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  if {$path eq "NULL"} {
    error "no clock arrives at [get_full_name $pin]"
  }
  return [sta::time_sta_ui [$path arrival]]
}

try {
  # Session at SS
  source [file join [file dirname [file normalize [info script]]] setup.tcl]
  read_db $database
  read_constraints

  # Clock wires on M5 and the port budgets from the built tree, as at the
  # end of the clock tree stage
  set block [ord::get_db_block]
  if {$clocks eq "propagated"} {
    set clock_loads [[[$block findBTerm clk] getNet] getITermCount]
    if {$clock_loads > 64} {
      fail "clk drives $clock_loads pins directly, so $database has no clock tree"
    }
    set_wire_rc -clock -layer M5
    set ::clock_tree_built 1
    read_sdc [file join $flow_dir cardigan_cpe_flow.sdc]
    set_propagated_clock [all_clocks]
  }
  estimate_parasitics -placement

  # Every cell timed
  set masters {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL} || [string match ENDCAP* [$master getType]]} continue
    dict set masters [$master getName] 1
  }
  foreach name [dict keys $masters] {
    if {[get_lib_cells -quiet */$name] eq ""} {
      fail "cell $name has no Liberty view in CPE_VT '$vt_tags'"
    }
  }

  # Worst path of every endpoint
  # The path ends live only until the next timing query, so everything
  # needed later is copied out here first.
  set path_cap 1000000
  set ends [find_timing_paths -path_delay max -group_path_count $path_cap -endpoint_path_count 1 -slack_max 1e30]
  if {[llength $ends] >= $path_cap} {
    fail "[llength $ends] paths reach the cap of $path_cap"
  }
  if {![llength $ends]} {
    fail "no constrained path in $database"
  }
  set worst_end {}
  foreach end $ends {
    set name [get_full_name [$end pin]]
    set slack [sta::time_sta_ui [$end slack]]
    if {![dict exists $worst_end $name] || $slack < [lindex [dict get $worst_end $name] 0]} {
      dict set worst_end $name [list $slack $end]
    }
  }

  set totals {}
  set end_class {}
  set by_units {}
  set by_kind {}
  set worst {}
  dict for {end_name entry} $worst_end {
    lassign $entry slack end
    set start_pin [get_property $end startpoint]
    if {[$start_pin is_top_level_port]} {
      set start [get_full_name $start_pin]
      set start_unit port
      set start_master ""
    } else {
      set start [get_full_name [$start_pin instance]]
      set start_unit [unit_of [get_full_name $start_pin]]
      set start_master [get_property [$start_pin instance] ref_name]
    }
    set end_unit [expr {[[$end pin] is_top_level_port] ? "port" : [unit_of $end_name]}]
    set class [path_class $start $start_unit $start_master $end_name $end_unit]
    dict incr totals $class
    dict set end_class $end_name $class
    if {![dict exists $worst $class] || $slack < [dict get $worst $class slack]} {
      dict set worst $class [dict create slack $slack end $end start $start start_pin $start_pin \
        start_unit $start_unit start_master $start_master end_name $end_name end_unit $end_unit]
    }
    if {$slack < 0} {
      set kind [expr {[string match */ENA $end_name] ? "gate" : "other"}]
      if {![dict exists $by_kind $kind]} {
        dict set by_kind $kind [list 0 0.0 $slack]
      }
      lassign [dict get $by_kind $kind] count kind_tns kind_worst
      dict set by_kind $kind [list [incr count] [expr {$kind_tns + $slack}] [expr {min($kind_worst, $slack)}]]

      set key [list $class "$start_unit -> $end_unit"]
      if {![dict exists $by_units $key]} {
        dict set by_units $key [list 0 0.0 $slack]
      }
      lassign [dict get $by_units $key] count tns unit_worst
      dict set by_units $key [list [incr count] [expr {$tns + $slack}] [expr {min($unit_worst, $slack)}]]
    }
  }

  # Points of each class's worst path
  dict for {class found} $worst {
    set end [dict get $found end]
    set points {}
    foreach point [get_property $end points] {
      set pin [$point pin]
      set master [expr {[$pin is_top_level_port] ? "" : [get_property [$pin instance] ref_name]}]
      lappend points [list [get_full_name $pin] [$pin is_driver] [sta::time_sta_ui [$point arrival]] $master]
    }
    dict set worst $class points $points
    dict set worst $class end_pin [$end pin]
    dict set worst $class edge [$end end_transition]
    dict set worst $class capture [sta::time_sta_ui [$end target_clk_delay]]
    dict unset worst $class end
  }
  set timed [dict size $worst_end]
  unset ends worst_end

  # Failing endpoints by class, against the timer's own totals
  set failing 0
  set tns 0.0
  dict for {key entry} $by_units {
    incr failing [lindex $entry 0]
    set tns [expr {$tns + [lindex $entry 1]}]
  }
  set timer_failing [sta::endpoint_violation_count max]
  set timer_tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
  set timer_worst [sta::time_sta_ui [sta::worst_slack_cmd max]]
  if {$failing != $timer_failing} {
    fail "$failing failing endpoints found, the timer counts $timer_failing"
  }
  if {abs($tns - $timer_tns) > max(0.5, 1e-5 * abs($timer_tns))} {
    fail "TNS of the failing endpoints is [ps $tns] ps, the timer's [ps $timer_tns] ps"
  }
  set found_worst [tcl::mathfunc::min {*}[lmap class [dict keys $worst] {dict get $worst $class slack}]]
  if {abs($found_worst - $timer_worst) > 0.05} {
    fail "worst slack found is [ps $found_worst] ps, the timer's [ps $timer_worst] ps"
  }

  # The port budgets count from the reference register that the SDC chose
  if {$clocks eq "propagated"} {
    set reference [array names ::clock_arrival::chosen clk,*]
    if {[llength $reference] != 1} {
      fail "the SDC chose [llength $reference] reference registers for clk"
    }
    set reference_arrival [clock_arrival $::clock_arrival::chosen([lindex $reference 0])]
  }

  # Report
  set channel [open $report w]
  puts $channel "Setup at SS by path class"
  puts $channel ""
  puts $channel "database  $database"
  puts $channel "period    [ps [sta::time_sta_ui [[get_clocks clk] period]]] ps, clocks $clocks, placement parasitics, Vt views $vt_tags"
  puts $channel "endpoints $timed timed, $failing failing, TNS [ps $tns] ps, WNS [ps $timer_worst] ps"
  puts $channel ""
  puts $channel "Each endpoint's worst path is counted once, in the first class whose rule"
  puts $channel "it meets, in the order stall, reset, m_axis_tready, SRAM read, step and"
  puts $channel "reduction, transform, normalization, lane passes, other ports, other."
  puts $channel "Logic depth counts the cells after the launching register or port. The"
  puts $channel "data path runs from the launch clock at the register (or the port's"
  puts $channel "arrival) to the endpoint; its wire share is the sum of the net delays"
  puts $channel "over it. Vt counts include the launching register. Skew is the capture"
  puts $channel "clock's arrival minus the launch clock's, both as the path sees them,"
  puts $channel "without the reconvergence credit shown in the path below."
  close $channel

  foreach class {stall step sram transform norm tready reset lane ports other} {
    set title [dict get $titles $class]
    append_report "\n== [dict get $titles $class] ==\nrule: [dict get $rules $class]"
    if {![dict exists $worst $class]} {
      append_report "no path found"
      puts "study: $title: no path found"

      # A class named by its starts can still have paths that are not the
      # worst at their endpoints; the best of them is noted.
      if {$class ni {stall reset tready sram}} continue
      set starts {}
      foreach cell [get_cells -hierarchical *] {
        set name [get_full_name $cell]
        if {[path_class $name [unit_of $name/pin] [get_property $cell ref_name] "" ""] eq $class} {
          lappend starts $cell
        }
      }
      foreach port [get_ports *] {
        if {[path_class [get_full_name $port] port "" "" ""] eq $class} {
          lappend starts $port
        }
      }
      if {![llength $starts]} {
        append_report "No start of this class is in the database."
        continue
      }
      set paths [find_timing_paths -path_delay max -from $starts -group_path_count 1 -endpoint_path_count 1 -slack_max 1e30]
      if {![llength $paths]} {
        append_report "No timed path leaves the [llength $starts] starts of this class."
        continue
      }
      set path [lindex $paths 0]
      set end_name [get_full_name [$path pin]]
      append_report "The worst path from its [llength $starts] starts has [ps [sta::time_sta_ui [$path slack]]] ps,\
        from [get_full_name [get_property $path startpoint]] to $end_name, whose worst path is in\
        class [dict get $titles [dict get $end_class $end_name]]."
      continue
    }
    set found [dict get $worst $class]
    set start_pin [dict get $found start_pin]
    set end_pin [dict get $found end_pin]
    set points [dict get $found points]

    # Launch and capture clocks
    if {[dict get $found start_unit] eq "port"} {
      set launch [expr {$clocks eq "propagated" ? $reference_arrival : 0.0}]
      set path_start [lindex $points 0 2]
    } elseif {$clocks eq "ideal"} {
      # an ideal clock's arrival at a register pin is the edge itself
      set launch 0.0
      set path_start 0.0
    } else {
      set start_master [dict get $found start_master]
      set clock_pin_name [expr {[dict exists $sram_read_clocks $start_master] ? [dict get $sram_read_clocks $start_master] : "CLK"}]
      set clock_pin [sta::find_pin "[dict get $found start]/$clock_pin_name"]
      if {$clock_pin eq "NULL" || $clock_pin eq ""} {
        fail "[dict get $found start] has no clock pin $clock_pin_name"
      }
      set launch [clock_arrival $clock_pin]
      set path_start $launch
    }
    set capture [dict get $found capture]
    set data_delay [expr {[lindex $points end 2] - $path_start}]
    if {$data_delay <= 0} {
      fail "$title: data path of [ps $data_delay] ps"
    }

    # Stages, wires and Vt
    set depth 0
    set wire 0.0
    set vt {L 0 R 0 SL 0}
    set previous {}
    foreach point $points {
      lassign $point pin_name driver arrival master
      if {[llength $previous]} {
        if {$driver} {
          incr depth
        } else {
          set wire [expr {$wire + $arrival - [lindex $previous 2]}]
        }
      }
      if {$driver && $master ne "" && ![dict exists $sram_read_clocks $master]} {
        if {![regexp {_ASAP7_75t_(L|R|SL)$} $master -> flavour]} {
          fail "$title: cell $master of $pin_name has no Vt suffix"
        }
        dict incr vt $flavour
      }
      set previous $point
    }
    set wire_share [expr {100.0 * $wire / $data_delay}]

    # Failing endpoints of the class
    set count 0
    set class_tns 0.0
    set units_lines {}
    set keys {}
    foreach key [dict keys $by_units] {
      if {[lindex $key 0] eq $class} {
        lappend keys $key
      }
    }
    foreach key [lsort -index 1 $keys] {
      lassign [dict get $by_units $key] unit_count unit_tns unit_worst
      incr count $unit_count
      set class_tns [expr {$class_tns + $unit_tns}]
      lappend units_lines [format "  %-40s %9d %10s %10s" [lindex $key 1] $unit_count [ps $unit_tns] [ps $unit_worst]]
    }

    set slack [dict get $found slack]
    set vt_text "L [dict get $vt L], R [dict get $vt R], SL [dict get $vt SL]"
    if {$clocks eq "propagated"} {
      set skew [ps [expr {$capture - $launch}]]
      set skew_text "$skew ps (launch [ps $launch] ps, capture [ps $capture] ps)"
      set skew_summary "skew $skew ps"
    } else {
      set skew_text "none, ideal clocks"
      set skew_summary "ideal clocks"
    }
    set start [dict get $found start]
    set end_name [dict get $found end_name]
    set text "worst slack       [ps $slack] ps
failing endpoints $count of [dict get $totals $class], TNS [ps $class_tns] ps
worst path        $start -> $end_name
logic depth       $depth
data path         [ps $data_delay] ps, wire [format %.1f $wire_share]%
cells by Vt       $vt_text
skew              $skew_text"
    if {[llength $units_lines]} {
      set header [format "  %-40s %9s %10s %10s" "start unit -> end unit" endpoints "TNS (ps)" "worst (ps)"]
      append text "\nfailing endpoints by units\n$header\n[join $units_lines \n]"
    }
    append_report $text
    puts "study: $title: worst [ps $slack] ps, $count failing, TNS [ps $class_tns] ps, depth $depth,\
      data path [ps $data_delay] ps, wire [format %.1f $wire_share]%, $vt_text, $skew_summary; $start -> $end_name"

    # The path itself, found again from its two ends
    if {[dict get $found start_unit] eq "port"} {
      set from [$start_pin port]
    } else {
      set from [$start_pin instance]
    }
    set to [expr {[$end_pin is_top_level_port] ? [$end_pin port] : $end_pin}]
    set to_edge [expr {[dict get $found edge] eq "^" ? "-rise_to" : "-fall_to"}]
    set again [find_timing_paths -path_delay max -from $from $to_edge $to -group_path_count 1 -endpoint_path_count 1]
    if {[llength $again] != 1 || abs([sta::time_sta_ui [[lindex $again 0] slack]] - $slack) > 0.05} {
      fail "$title: the path from $start to $end_name is not found again"
    }
    report_checks -path_delay max -from $from $to_edge $to -format full_clock_expanded \
      -fields {slew cap fanout} -digits 1 >> $report
  }
} on error {message} {
  fail $message
}

# Clock gate enables across the classes
foreach {kind label} {gate "clock gate enables" other "register and port endpoints"} {
  if {[dict exists $by_kind $kind]} {
    lassign [dict get $by_kind $kind] count kind_tns kind_worst
    set line "study: $label: $count failing, TNS [ps $kind_tns] ps, worst [ps $kind_worst] ps"
  } else {
    set line "study: $label: none failing"
  }
  puts $line
  append_report $line
}
puts "study: [dict size $totals] classes with paths, $failing failing endpoints, TNS [ps $tns] ps, WNS [ps $timer_worst] ps, report $report"
