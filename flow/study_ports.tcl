# Port register spread on a clock tree before routing
#
# Sign-off reads port skew only on a routed database. At the first clock
# tree the study reads the same spread itself: the clock latency of every
# register on a port path in func mode, midway between early and late as the
# port budgets take it, against the mean over all registers that the SDC's
# budgets count from. One corner a session (CPE_STUDY_CORNER SS, TT or FF),
# placement parasitics with the clock wires on M5.

foreach name {CPE_STUDY_DB CPE_STUDY_CORNER CPE_PERIOD} {
  if {![info exists ::env($name)]} {
    puts "FAIL $name is not set"
    exit 1
  }
}
set database $::env(CPE_STUDY_DB)
set pvt $::env(CPE_STUDY_CORNER)
if {$pvt ni {SS TT FF}} {
  puts "FAIL corner '$pvt' is not SS, TT or FF"
  exit 1
}
if {![file exists $database]} {
  puts "FAIL database $database not found"
  exit 1
}

set flow_dir [file dirname [file normalize [info script]]]
set platform_dir [file join $::env(FLOW_HOME) platforms asap7]
source [file join $platform_dir liberty_suppressions.tcl]

# Kit views at the corner
set vt_tags [expr {[info exists ::env(CPE_VT)] ? $::env(CPE_VT) : {L R}}]
set lib_dir [file join $platform_dir lib NLDM]
foreach tag $vt_tags {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    read_liberty [lindex [lsort [glob [file join $lib_dir asap7sc7p5t_${group}_${tag}VT_${pvt}_nldm_2*]]] 0]
  }
}
foreach macro {fakeram_256x64 fakeregfile_32x46} {
  read_liberty [file join $lib_dir $macro.lib]
}

read_db $database
set ::clock_tree_built 1
set ::cpe_sdc_mode func
read_sdc [file join $flow_dir cardigan_cpe.sdc]
set_propagated_clock [all_clocks]
source [file join $platform_dir setRC.tcl]
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# Registers on port paths
# A register's clock pin; clock gates are no sinks of the tree.
proc register_of {pin} {
  set inst [$pin instance]
  if {[string match ICG* [get_property $inst ref_name]]} {
    return ""
  }
  foreach clock_pin {CLK clk} {
    set found [sta::find_pin "[get_full_name $inst]/$clock_pin"]
    if {$found ne "NULL" && $found ne ""} {
      return $found
    }
  }
  return ""
}

# Registers on port paths, from the timed paths from each input and to each
# output
set port_registers {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {$name eq "clk"} continue
  if {[get_property $port direction] eq "input"} {
    set ends [find_timing_paths -from $port -path_delay max -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint]
    set side end
  } else {
    set ends [find_timing_paths -to $port -path_delay max -group_path_count 100000 -endpoint_path_count 100000 -unique_paths_to_endpoint]
    set side start
  }
  if {[llength $ends] >= 100000} {
    puts "FAIL more than 100,000 paths at $name"
    exit 1
  }
  foreach path_end $ends {
    if {$side eq "end"} {
      set pin [$path_end pin]
    } else {
      set pin [[$path_end path] start_path]
      set pin [$pin pin]
    }
    if {[$pin is_top_level_port]} continue
    set clock_pin [register_of $pin]
    if {$clock_pin ne ""} {
      dict set port_registers [get_full_name $clock_pin] $clock_pin
    }
  }
}
if {![dict size $port_registers]} {
  puts "FAIL no register found on a port path"
  exit 1
}

proc latency {pin} {
  set vertex [lindex [$pin vertices] 0]
  set times {}
  foreach side {min max} {
    set path [sta::vertex_worst_arrival_path_rf $vertex rise $side]
    if {$path eq "NULL" || $path eq ""} {
      return ""
    }
    lappend times [sta::time_sta_ui [$path arrival]]
  }
  return [expr {([lindex $times 0] + [lindex $times 1]) / 2.0}]
}

sta::worst_slack_cmd max
set mean [mean_clock_arrival clk]
set worst {}
set count 0
set total 0.0
foreach {name pin} $port_registers {
  set time [latency $pin]
  if {$time eq ""} {
    puts "FAIL no clock arrival at $name"
    exit 1
  }
  incr count
  set total [expr {$total + $time}]
  set deviation [expr {abs($time - $mean)}]
  if {![llength $worst] || $deviation > [lindex $worst 0]} {
    set worst [list $deviation $name $time]
  }
}
lassign $worst deviation name time
puts [format "study_ports: %s %d port registers, mean of all registers %.1f ps, of the port registers %.1f ps, widest %.1f ps at %s (%.1f ps)" \
  $pvt $count $mean [expr {$total / $count}] $deviation $name $time]
