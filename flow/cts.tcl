# Clock tree, SRAM clock pins on the register tree, post-tree repair

set flow_dir [file dirname [file normalize [info script]]]
set platform_dir [file join $::env(FLOW_HOME) platforms asap7]
set results $::env(CPE_RESULTS)
set reports [file join $results reports]
file mkdir $reports
source [file join $platform_dir liberty_suppressions.tcl]

# Kit views at SS and FF
# The SRAM views are typical only and serve both corners, with the SDC's
# 10% derate.
set vt_tags [expr {[info exists ::env(CPE_VT)] ? $::env(CPE_VT) : {L R}}]
set lib_dir [file join $platform_dir lib NLDM]
set sram_masters {fakeram_256x64 fakeregfile_32x46}
define_corners slow fast
foreach {corner pvt} {slow SS fast FF} {
  foreach tag $vt_tags {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
      # the kit's first release of each library, as in synthesis
      set lib [lindex [lsort [glob [file join $lib_dir asap7sc7p5t_${group}_${tag}VT_${pvt}_nldm_2*]]] 0]
      read_liberty -corner $corner $lib
    }
  }
  foreach macro $sram_masters {
    read_liberty -corner $corner [file join $lib_dir $macro.lib]
  }
}

source [file join $flow_dir vt_cap.tcl]

read_db [file join $results placed.odb]
set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}]
read_sdc [file join $flow_dir cardigan_cpe_flow.sdc]
source [file join $platform_dir setRC.tcl]

# Clock wires are estimated on M5, not at the platform's 51 ohm/um.
set_wire_rc -clock -layer M5

set block [ord::get_db_block]

proc dbu_um {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# Macro clock gates off the tree
# Every SRAM clock pin has a clock gate of its own, opened by that port's
# enable. The tree builder would give the gates a tree of their own, clocked
# well before the registers around them, so their clock pins are hung on the
# register tree once it is built. Each gate goes beside its macro's pin
# first, which keeps the gated net short.
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

set macro_gates {}
set macro_gate_master [[ord::get_db] findMaster ICGx4_ASAP7_75t_R]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $sram_masters} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "CLOCK" && ![string match *clk [[$iterm getMTerm] getName]]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    set driver [net_driver $net]
    if {$driver eq "NULL" || ![string match ICG* [[[$driver getInst] getMaster] getName]]} {
      error "cts: [$inst getName]/[[$iterm getMTerm] getName] is not driven by a clock gate"
    }
    set gate [$driver getInst]
    set gate_clock [$gate findITerm CLK]
    set root_net [[$gate_clock getNet] getName]
    $gate_clock disconnect

    # The macro's clock pin is 25 fF, which takes ICGx1 about 190 ps at SS.
    $gate swapMaster $macro_gate_master

    lassign [$iterm getAvgXY] found pin_x pin_y
    set box [$inst getBBox]
    set width [[$gate getMaster] getWidth]
    if {$pin_x - [$box xMin] < [$box xMax] - $pin_x} {
      set gate_x [expr {[$box xMin] - $width - 200}]
    } else {
      set gate_x [expr {[$box xMax] + 200}]
    }
    $gate setLocation $gate_x $pin_y
    $gate setPlacementStatus PLACED
    lappend macro_gates [list [$gate getName] [$inst getName] [[$iterm getMTerm] getName] $root_net]
  }
}
puts "cts: [llength $macro_gates] macro clock gates taken off the tree"

# Spare clock gates off the tree
# The tree builder gives each closed spare gate a delay chain of its own,
# which put their clock pins 300 ps after the registers. They are hung on
# the built tree instead.
set spare_gates {}
foreach inst [$block getInsts] {
  if {![string match spare_*_gate [$inst getName]]} continue
  [$inst findITerm CLK] disconnect
  lappend spare_gates $inst
}

# Tree
# No non-default rules, because repair after the tree can stop on them
# (ODB-0445). SLVT stays out of the tree: with it open the tree builder took
# its balancing loads in SLVT, where they only leak.
set slvt_cells [get_lib_cells -quiet *_ASAP7_75t_SL]
if {[llength $slvt_cells]} {
  set_dont_use $slvt_cells
}
clock_tree_synthesis \
  -root_buf BUFx12_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -sink_clustering_enable \
  -repair_clock_nets \
  -apply_ndr none
set_propagated_clock [all_clocks]

# Long leaves
# The free registers (region resets, stalls, port handshakes) are few and
# spread over the die, so the tree hangs them on upper-level nets over
# 100 um wide, and their clock slew misses 60 ps at TT. Their sinks are
# grouped in boxes of 25 um, and each group away from the driver gets a
# buffer of its own.
set leaf_buffer BUFx4_ASAP7_75t_L
set box_um 25.0
set split 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver_xy {}
  set sinks {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {[$iterm isOutputSignal]} {
      set driver_xy [list $x $y]
      continue
    }
    if {[regexp {^(BUF|INV)} [[[$iterm getInst] getMaster] getName]]} continue
    lappend sinks [list [expr {$x / 1000.0}] [expr {$y / 1000.0}] "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  }
  if {[llength $sinks] < 2 || ![llength $driver_xy]} continue
  set xs [lmap sink $sinks {lindex $sink 0}]
  set ys [lmap sink $sinks {lindex $sink 1}]
  set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$span <= 50.0} continue
  lassign $driver_xy driver_x driver_y
  set driver_x [expr {$driver_x / 1000.0}]
  set driver_y [expr {$driver_y / 1000.0}]
  set left [lsort -real -index 0 $sinks]
  set group_index 0
  while {[llength $left]} {
    lassign [lindex $left 0] x0 y0
    set group {}
    set rest {}
    foreach sink $left {
      lassign $sink x y
      if {$x - $x0 <= $box_um && abs($y - $y0) <= $box_um} {
        lappend group $sink
      } else {
        lappend rest $sink
      }
    }
    set left $rest
    set cx [expr {[tcl::mathfunc::round [expr {1000 * ([tcl::mathfunc::max {*}[lmap s $group {lindex $s 0}]] + $x0) / 2}]] / 1000.0}]
    set cy [expr {[tcl::mathfunc::round [expr {1000 * ([tcl::mathfunc::max {*}[lmap s $group {lindex $s 1}]] + [tcl::mathfunc::min {*}[lmap s $group {lindex $s 1}]]) / 2}]] / 1000.0}]
    if {abs($cx - $driver_x) + abs($cy - $driver_y) < 20.0} continue
    set buffer_name "leaf_split_[regsub -all {\W} [$net getName] _]_$group_index"
    insert_buffer -buffer_cell $leaf_buffer -net [get_nets [$net getName]] \
      -load_pins [lmap sink $group {sta::find_pin [lindex $sink 2]}] -location [list $cx $cy] \
      -buffer_name $buffer_name -net_name "${buffer_name}_net"
    incr group_index
    incr split
  }
}
puts "cts: $split buffers on long leaves"

# Nets below a clock net's buffers that drive registers, gates or macros
proc leaf_nets {root} {
  set leaves {}
  set nets [list $root]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    set leaf 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] && [[$iterm getMTerm] getSigType] ne "CLOCK"} continue
      if {[$iterm isOutputSignal]} continue
      set master [[$iterm getInst] getMaster]
      if {[regexp {^(BUF|INV)} [$master getName]]} {
        foreach output [[$iterm getInst] getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      } else {
        set leaf 1
      }
    }
    if {$leaf && $net ne $root} {
      lappend leaves $net
    }
  }
  return $leaves
}

proc iterm_xy {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list $x $y]
}

# Late arrival of the rising clock at a pin, in ps
proc clock_arrival {pin} {
  sta::worst_slack_cmd max
  set vertex [lindex [$pin vertices] 0]
  set path [sta::vertex_worst_arrival_path_rf $vertex rise max]
  return [sta::time_sta_ui [$path arrival]]
}

# Mean clock arrival at the registers that launch a macro's inputs
proc launch_arrival {inst_name} {
  set inputs {}
  foreach pin [get_pins -of_objects [get_cells $inst_name] -filter "direction == input"] {
    if {![string match *clk [get_property $pin lib_pin_name]]} {
      lappend inputs $pin
    }
  }
  set total 0.0
  set count 0
  foreach start [get_fanin -to $inputs -startpoints_only -flat] {
    if {[get_property $start is_port]} continue
    foreach pin [get_pins -of_objects [get_cells -of_objects $start]] {
      if {[get_property $pin lib_pin_name] eq "CLK"} {
        set total [expr {$total + [clock_arrival $pin]}]
        incr count
      }
    }
  }
  return [expr {$count ? $total / $count : "none"}]
}

# Early clock gates
# The tree builder balances the gated branches only roughly, and some come
# out well ahead of the rest. A buffer ahead of such a gate's clock pin
# delays its whole branch. Gates go in until every branch starts within
# the skew target of the latest register.
estimate_parasitics -placement
set clock_buffer BUFx4_ASAP7_75t_L
set skew_target 60.0
set branches {}
set latest 0.0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  # spare gates are held closed, so their flops carry no clock
  if {[string match spare_* [$inst getName]]} continue
  set arrivals {}
  foreach leaf [concat [list [[$inst findITerm GCLK] getNet]] [leaf_nets [[$inst findITerm GCLK] getNet]]] {
    foreach iterm [$leaf getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK" && [[[$iterm getInst] getMaster] isSequential]} {
        lappend arrivals [clock_arrival [sta::find_pin "[[$iterm getInst] getName]/CLK"]]
      }
    }
  }
  if {![llength $arrivals]} continue
  set latest [expr {max($latest, [tcl::mathfunc::max {*}$arrivals])}]
  lappend branches [list $inst [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
}

# A buffer goes in only while the branch's own latest register stays ahead
# of the latest, so that a wide branch is not pushed past every other.
set delayed 0
set shift 25.0
foreach branch $branches {
  lassign $branch inst earliest branch_latest
  set name [$inst getName]
  set added 0
  while {$latest - $earliest > $skew_target && $branch_latest + $shift <= $latest && $added < 4} {
    set clock_pin [sta::find_pin "$name/CLK"]
    set net [[$inst findITerm CLK] getNet]
    set before [clock_arrival $clock_pin]
    set buffer_name "gate_delay_[regsub -all {\W} $name _]_$added"
    insert_buffer -buffer_cell $clock_buffer -net [get_nets [$net getName]] -load_pins [list $clock_pin] \
      -buffer_name $buffer_name -net_name "${buffer_name}_net"
    set moved [expr {[clock_arrival $clock_pin] - $before}]
    if {$moved < 1.0} break
    set shift $moved
    set earliest [expr {$earliest + $shift}]
    set branch_latest [expr {$branch_latest + $shift}]
    incr added
  }
  if {$added} {
    incr delayed
  }
}
puts [format "cts: %d of %d gated branches delayed, latest register %.1f ps" $delayed [llength $branches] $latest]

# Late and early leaves
# The first full pass ended with 81.8 ps of skew at SS: 98% of the registers
# lay within 53 ps, and the spread came from a few sinks at either end. At
# the late end, single registers that the tree had grouped with sinks far
# away and the long-leaf buffers had put one stage deeper (the sequencer's
# profile_read 8 ps after every other sink); at the early end, leaves near
# the root. Each late sink moves to a nearby leaf of its own clock domain
# (the same clock gate, or none) whose registers arrive near the median, and
# then every leaf whose first register still comes in more than the target
# ahead of the latest gets a buffer in front of its registers.
proc clock_domain {net} {
  for {set guard 0} {$guard < 40} {incr guard} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      return root
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      return [$inst getName]
    }
    if {![regexp {^(BUF|INV)} $master]} {
      return root
    }
    set input [$inst findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return root
    }
    set net [$input getNet]
  }
  return root
}

proc is_register_clock {iterm} {
  if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] ne "CLK"} {
    return 0
  }
  set master [[$iterm getInst] getMaster]
  if {[string match spare_* [[$iterm getInst] getName]]} {
    return 0
  }
  return [expr {[$master isSequential] && ![string match ICG* [$master getName]] && ![$master isBlock]}]
}

# Leaf nets: clock nets with registers on them, and their registers'
# arrivals
proc register_leaves {} {
  set leaves {}
  sta::worst_slack_cmd max
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set sinks {}
    foreach iterm [$net getITerms] {
      if {![is_register_clock $iterm]} continue
      set pin [sta::find_pin "[[$iterm getInst] getName]/CLK"]
      set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
      lappend sinks [list $iterm [sta::time_sta_ui [$path arrival]]]
    }
    if {[llength $sinks]} {
      dict set leaves [$net getName] $sinks
    }
  }
  return $leaves
}

estimate_parasitics -placement
set leaves [register_leaves]
set all_arrivals {}
dict for {net_name sinks} $leaves {
  foreach sink $sinks {
    lappend all_arrivals [lindex $sink 1]
  }
}
set all_arrivals [lsort -real $all_arrivals]
set count [llength $all_arrivals]
set median [lindex $all_arrivals [expr {$count / 2}]]
set late_limit [expr {[lindex $all_arrivals [expr {int(0.995 * $count)}]] + 3.0}]
puts [format "cts: %d registers, median %.1f ps, 99.5%% %.1f ps, latest %.1f ps" \
  $count $median [expr {$late_limit - 3.0}] [lindex $all_arrivals end]]

# Candidate leaves by domain: driver place, mean arrival and load
set by_domain {}
dict for {net_name sinks} $leaves {
  set net [$block findNet $net_name]
  set driver [net_driver $net]
  if {$driver eq "NULL"} continue
  set mean [expr {[tcl::mathfunc::double [::tcl::mathop::+ {*}[lmap sink $sinks {lindex $sink 1}]]] / [llength $sinks]}]
  dict lappend by_domain [clock_domain $net] [list $net_name {*}[iterm_xy $driver] $mean [llength [$net getITerms]]]
}
set moved 0
dict for {net_name sinks} $leaves {
  foreach sink $sinks {
    lassign $sink iterm arrival
    if {$arrival <= $late_limit} continue
    set domain [clock_domain [$block findNet $net_name]]
    lassign [iterm_xy $iterm] x y
    set best {}
    foreach candidate [dict get $by_domain $domain] {
      lassign $candidate other cx cy mean load
      if {$other eq $net_name || $mean > $median + 10.0 || $load >= 40} continue
      set distance [dbu_um [expr {abs($cx - $x) + abs($cy - $y)}]]
      if {$distance > 50.0} continue
      if {![llength $best] || $distance < [lindex $best 1]} {
        set best [list $other $distance $mean]
      }
    }
    if {![llength $best]} {
      puts [format "cts: late register %s (%.1f ps) has no nearby leaf in its domain" [[$iterm getInst] getName] $arrival]
      continue
    }
    $iterm disconnect
    $iterm connect [$block findNet [lindex $best 0]]
    incr moved
  }
}
# Buffers left without a load go
set removed 0
foreach inst [$block getInsts] {
  if {![regexp {^BUF} [[$inst getMaster] getName]]} continue
  set output [$inst findITerm Y]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
  set net [$output getNet]
  if {[$net getSigType] ne "CLOCK" || [llength [$net getITerms]] > 1} continue
  set input [$inst findITerm A]
  $input disconnect
  $output disconnect
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  incr removed
}
puts "cts: $moved late registers moved to a nearby leaf, $removed clock buffers left without a load removed"

estimate_parasitics -placement
set leaves [register_leaves]
set latest 0.0
dict for {net_name sinks} $leaves {
  foreach sink $sinks {
    set latest [expr {max($latest, [lindex $sink 1])}]
  }
}
set delayed 0
dict for {net_name sinks} $leaves {
  set earliest [tcl::mathfunc::min {*}[lmap sink $sinks {lindex $sink 1}]]
  set added 0
  while {$latest - $earliest > $skew_target && $added < 3} {
    set net [$block findNet $net_name]
    set driver [net_driver $net]
    if {$driver eq "NULL"} break
    lassign [iterm_xy $driver] dx dy
    set pins [lmap sink $sinks {sta::find_pin "[[[lindex $sink 0] getInst] getName]/CLK"}]
    set buffer_name "leaf_delay_[regsub -all {\W} $net_name _]_$added"
    # The buffer takes over the leaf's whole load at its driver, so it gets
    # the driver's drive. A BUFx4 behind a BUFx12 leaf of 24 registers
    # spread over 44 um gave 70.8 ps of clock slew at TT (bar 60 ps).
    set driver_master [[[$driver getInst] getMaster] getName]
    if {[regexp {^BUFx(8|12)_} $driver_master]} {
      set delay_cell $driver_master
    } elseif {[regexp {^ICGx[45]_} $driver_master]} {
      set delay_cell BUFx8_ASAP7_75t_L
    } else {
      set delay_cell $clock_buffer
    }
    insert_buffer -buffer_cell $delay_cell -net [get_nets $net_name] -load_pins $pins \
      -location [list [dbu_um $dx] [dbu_um $dy]] -buffer_name $buffer_name -net_name "${buffer_name}_net"
    # insert_buffer keeps its own names for a single load
    set net_name [[[lindex $sinks 0 0] getNet] getName]
    set sinks [lmap sink $sinks {list [lindex $sink 0] 0.0}]
    set now [tcl::mathfunc::min {*}[lmap pin $pins {clock_arrival $pin}]]
    if {$now - $earliest < 1.0} break
    set earliest $now
    incr added
  }
  if {$added} {
    incr delayed
  }
}
puts [format "cts: %d early leaves delayed, latest register %.1f ps" $delayed $latest]

# Gates at their leaves
# A gate's clock leads its registers by the gate and the whole branch below
# it, 150 to 200 ps at SS at 833 ps, and that lead comes off its enable's
# cycle. Each gate whose enable is short moves to the leaves of its branch:
# a copy takes the place of every leaf buffer, and two buffers of about the
# gate's delay take the gate's place, so the branch keeps its timing and
# the lead shrinks to a copy's own delay. A gate that drives registers
# itself stays. The port budgets follow the tree, so the SDC is read again
# before the enables are judged.
set ::clock_tree_built 1
read_sdc [file join $flow_dir cardigan_cpe_flow.sdc]
set_propagated_clock [all_clocks]
estimate_parasitics -placement
sta::worst_slack_cmd max
set leaf_gate_master [[ord::get_db] findMaster ICGx3_ASAP7_75t_L]
set root_masters [list [[ord::get_db] findMaster BUFx4_ASAP7_75t_L] [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]]
set leaf_gate_slack [expr {[info exists ::env(CPE_LEAF_GATE_SLACK)] ? $::env(CPE_LEAF_GATE_SLACK) : 40.0}]
set macro_gate_names [lmap entry $macro_gates {lindex $entry 0}]
set short_gates {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  if {[string match spare_* [$inst getName]] || [$inst getName] in $macro_gate_names} continue
  set slack [get_property [sta::find_pin "[$inst getName]/ENA"] slack_max]
  if {$slack ne "" && $slack < $leaf_gate_slack} {
    lappend short_gates [list $inst $slack]
  }
}

proc mean_arrival {iterms} {
  set total 0.0
  foreach iterm $iterms {
    set total [expr {$total + [clock_arrival [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]]}]
  }
  return [expr {$total / [llength $iterms]}]
}

proc leaf_registers {copy} {
  set leaf [[$copy findITerm GCLK] getNet]
  return [lmap iterm [$leaf getITerms] {expr {[is_register_clock $iterm] ? $iterm : [continue]}}]
}

set measured {}
set copied_gates 0
foreach entry $short_gates {
  lassign $entry gate slack
  set gate_name [$gate getName]
  set gclk_net [[$gate findITerm GCLK] getNet]
  set direct 0
  foreach iterm [$gclk_net getITerms] {
    if {[is_register_clock $iterm]} {
      set direct 1
    }
  }
  if {$direct} continue
  set leaves {}
  foreach leaf [leaf_nets $gclk_net] {
    set registers [lmap iterm [$leaf getITerms] {expr {[is_register_clock $iterm] ? $iterm : [continue]}}]
    set driver [net_driver $leaf]
    if {![llength $registers] || $driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
    lappend leaves [list $leaf $driver [mean_arrival $registers]]
  }
  if {![llength $leaves]} continue
  incr copied_gates

  set index 0
  foreach leaf_entry $leaves {
    lassign $leaf_entry leaf driver target
    set buffer [$driver getInst]
    set copy [odb::dbInst_create $block $leaf_gate_master "${gate_name}_leaf$index"]
    lassign [$buffer getLocation] x y
    $copy setLocation $x $y
    $copy setPlacementStatus PLACED
    [$copy findITerm ENA] connect [[$gate findITerm ENA] getNet]
    [$copy findITerm SE] connect [[$gate findITerm SE] getNet]
    set feed [[$buffer findITerm A] getNet]
    $driver disconnect
    [$buffer findITerm A] disconnect
    odb::dbInst_destroy $buffer
    [$copy findITerm GCLK] connect $leaf
    [$copy findITerm CLK] connect $feed
    lappend measured [list $copy $target 0.0]
    incr index
  }

  # The gate's place in the branch
  set clock_net [[$gate findITerm CLK] getNet]
  lassign [$gate getLocation] x y
  set middle [odb::dbNet_create $block "${gate_name}_root_net"]
  $middle setSigType CLOCK
  foreach {master suffix input output} [list [lindex $root_masters 0] root0 $clock_net $middle \
                                             [lindex $root_masters 1] root1 $middle $gclk_net] {
    set buffer [odb::dbInst_create $block $master "${gate_name}_$suffix"]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $input
    if {$output eq $gclk_net} {
      foreach iterm [$gate getITerms] {
        if {[$iterm getSigType] ni {POWER GROUND}} {
          $iterm disconnect
        }
      }
      odb::dbInst_destroy $gate
    }
    [$buffer findITerm Y] connect $output
  }
}
puts [format "cts: %d gates short of %.0f ps at their enable, %d moved to %d leaves" \
  [llength $short_gates] $leaf_gate_slack $copied_gates [llength $measured]]

# Late leaves
# A copy is slower than the leaf buffer it replaced on a heavy leaf. Such a
# copy goes to a stronger gate, and a branch whose leaves still land late
# on average loses the first of its two root buffers.
estimate_parasitics -placement
set strong_gate [[ord::get_db] findMaster ICGx5_ASAP7_75t_L]
set resized 0
foreach entry $measured {
  lassign $entry copy target
  if {[mean_arrival [leaf_registers $copy]] - $target > 8.0} {
    $copy swapMaster $strong_gate
    incr resized
  }
}
estimate_parasitics -placement
set shortened 0
foreach entry $short_gates {
  set gate_name [[lindex $entry 0] getName]
  set root0 [$block findInst "${gate_name}_root0"]
  if {$root0 eq "NULL"} continue
  set late 0.0
  set count 0
  foreach copy_entry $measured {
    lassign $copy_entry copy target
    if {![string match "${gate_name}_leaf*" [$copy getName]]} continue
    set late [expr {$late + [mean_arrival [leaf_registers $copy]] - $target}]
    incr count
  }
  if {!$count || $late / $count <= 12.0} continue
  set clock_net [[$root0 findITerm A] getNet]
  set middle [[$root0 findITerm Y] getNet]
  set root1 [$block findInst "${gate_name}_root1"]
  [$root0 findITerm A] disconnect
  [$root0 findITerm Y] disconnect
  odb::dbInst_destroy $root0
  [$root1 findITerm A] disconnect
  odb::dbNet_destroy $middle
  [$root1 findITerm A] connect $clock_net
  incr shortened
}
puts "cts: $resized leaf gates on heavy leaves made stronger, $shortened branches one root buffer shorter"

# Buffers ahead of the copies that are still early
estimate_parasitics -placement
set buffered 0
for {set round 0} {$round < 3} {incr round} {
  set added 0
  foreach entry $measured {
    lassign $entry copy target delay
    if {$target - [mean_arrival [leaf_registers $copy]] < 12.0} continue
    set clock_pin [sta::find_pin "[$copy getName]/CLK"]
    lassign [iterm_xy [$copy findITerm CLK]] x y
    set buffer_name "leaf_gate_delay_[regsub -all {\W} [$copy getName] _]_$round"
    insert_buffer -buffer_cell $clock_buffer -net [get_nets [[[$copy findITerm CLK] getNet] getName]] \
      -load_pins [list $clock_pin] -location [list [dbu_um $x] [dbu_um $y]] \
      -buffer_name $buffer_name -net_name "${buffer_name}_net"
    [[$copy findITerm CLK] getNet] setSigType CLOCK
    incr added
  }
  incr buffered $added
  if {!$added} break
  estimate_parasitics -placement
}
set leads {}
foreach entry $measured {
  lassign $entry copy target delay
  lappend leads [expr {[mean_arrival [leaf_registers $copy]] - [clock_arrival [sta::find_pin "[$copy getName]/CLK"]]}]
}
if {[llength $leads]} {
  puts [format "cts: leaf gates hung on the free clock with %d buffers ahead, lead over their registers %.1f to %.1f ps" \
    $buffered [tcl::mathfunc::min {*}$leads] [tcl::mathfunc::max {*}$leads]]
}

# Spare clock gates back on the tree
# Each spare gate takes the nearest net of the free clock that arrives about
# the LVT spare gate's delay (32 ps) ahead of the median register, so that
# spare flops that a fix clocks land near the median.
estimate_parasitics -placement
sta::worst_slack_cmd max
set arrivals {}
dict for {net_name sinks} [register_leaves] {
  foreach sink $sinks {
    lappend arrivals [lindex $sink 1]
  }
}
set arrivals [lsort -real $arrivals]
set spare_target [expr {[lindex $arrivals [expr {[llength $arrivals] / 2}]] - 32.0}]
set spare_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [clock_domain $net] ne "root"} continue
  set points {}
  set total 0.0
  set loads 0
  foreach iterm [$net getITerms] {
    lappend points [iterm_xy $iterm]
    if {![$iterm isInputSignal]} continue
    set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
    if {$path eq "NULL"} continue
    set total [expr {$total + [sta::time_sta_ui [$path arrival]]}]
    incr loads
  }
  if {!$loads || abs($total / $loads - $spare_target) > 15.0} continue
  lappend spare_nets [list $net $points]
}
set farthest 0.0
foreach gate $spare_gates {
  lassign [iterm_xy [$gate findITerm CLK]] x y
  set best {}
  foreach candidate $spare_nets {
    lassign $candidate net points
    foreach point $points {
      lassign $point px py
      set distance [expr {abs($px - $x) + abs($py - $y)}]
      if {![llength $best] || $distance < [lindex $best 1]} {
        set best [list $net $distance]
      }
    }
  }
  if {![llength $best]} {
    error "cts: no free-clock net near [$gate getName]"
  }
  [$gate findITerm CLK] connect [lindex $best 0]
  set farthest [expr {max($farthest, [dbu_um [lindex $best 1]])}]
}
puts [format "cts: %d spare clock gates on free-clock nets arriving near %.1f ps, the farthest %.1f um away" \
  [llength $spare_gates] $spare_target $farthest]

# Macro clock gates back on the register tree
# Each gate's clock pin is fed from a net of the old clock, a trunk net or a
# leaf, chosen so that the macro's clock pin lands on the mean arrival at
# the registers that launch the macro's inputs. The gate's own delay is
# about a tree level, so a trunk net often serves best. Buffers go in ahead
# of the gate if even the latest net is early.
proc tree_nets {root} {
  set found {}
  set nets [list $root]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {$net ne $root} {
      lappend found $net
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] || ![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} continue
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return $found
}

set candidates {}
foreach net_name [lsort -unique [lmap entry $macro_gates {lindex $entry 3}]] {
  foreach net [tree_nets [$block findNet $net_name]] {
    set driver [net_driver $net]
    # a delay chain's weak buffer is slowed by the gate it takes
    if {$driver eq "NULL" || ![regexp {^BUFx(8|12)} [[[$driver getInst] getMaster] getName]]} continue
    set latest_load 0.0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] || ![$iterm isInputSignal]} continue
      set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      set latest_load [expr {max($latest_load, [clock_arrival $pin])}]
    }
    dict lappend candidates $net_name [list $net {*}[iterm_xy $driver] $latest_load]
  }
}
foreach entry $macro_gates {
  lassign $entry gate_name name macro_pin net_name
  set gate [$block findInst $gate_name]
  set gate_clock [$gate findITerm CLK]
  set gate_pin [sta::find_pin "$gate_name/CLK"]
  set sink [sta::find_pin "$name/$macro_pin"]
  lassign [iterm_xy $gate_clock] pin_x pin_y
  set target [launch_arrival $name]
  set nearby {}
  foreach candidate [dict get $candidates $net_name] {
    lassign $candidate net x y arrival
    lappend nearby [list [expr {abs($x - $pin_x) + abs($y - $pin_y)}] $net $arrival]
  }
  set nearby [lsort -integer -index 0 $nearby]

  # Gate on the nearest net first, to measure its delay
  lassign [lindex $nearby 0] distance best
  $gate_clock connect $best
  estimate_parasitics -placement
  set stage_delay [expr {[clock_arrival $sink] - [clock_arrival $gate_pin]}]

  # Then the net within reach whose loads' arrival plus that delay comes
  # nearest the target, a far net counting 1 ps/um worse past 10 um
  if {$target ne "none"} {
    set ranked {}
    foreach candidate $nearby {
      lassign $candidate far net arrival
      if {[dbu_um $far] > 40} break
      set miss [expr {abs($arrival + $stage_delay - $target) + 1.0 * max(0, [dbu_um $far] - 10)}]
      lappend ranked [list $miss $far $net]
    }
    lassign [lindex [lsort -real -index 0 $ranked] 0] miss distance best
    $gate_clock disconnect
    $gate_clock connect $best
    estimate_parasitics -placement
  }

  # Buffers ahead of the gate while the macro is still early by over half
  # a buffer's delay
  set arrival [clock_arrival $sink]
  set added 0
  set buffer_delay 20.0
  while {$target ne "none" && $target - $arrival > $buffer_delay / 2 && $added < 8} {
    set net [$gate_clock getNet]
    set buffer_name "macro_gate_delay_[regsub -all {\W} $gate_name _]_$added"
    insert_buffer -buffer_cell $clock_buffer -net [get_nets [$net getName]] \
      -load_pins [list $gate_pin] -location [list [dbu_um $pin_x] [dbu_um $pin_y]] \
      -buffer_name $buffer_name -net_name "${buffer_name}_net"
    set later [clock_arrival $sink]
    if {$later - $arrival < 1.0} {
      puts "cts: no buffer went in ahead of $gate_name"
      break
    }
    set buffer_delay [expr {$later - $arrival}]
    set arrival $later
    incr added
  }
  puts [format "cts: %s/%s gated by %s on %s, %.1f um away, %d buffers, gate %.1f ps, clock %.1f ps, launching registers %s ps" \
    $name $macro_pin $gate_name [$best getName] [dbu_um $distance] $added $stage_delay $arrival \
    [expr {$target eq "none" ? "none" : [format %.1f $target]}]]
}

# Timing with the built tree
# The port budgets follow the tree's mean arrival, so the SDC is read again.
set ::clock_tree_built 1
read_sdc [file join $flow_dir cardigan_cpe_flow.sdc]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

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
report_corners 7_cts_before_repair

# Repair
# Setup at SS, hold at both corners with a few ps in hand for the
# difference between estimated and extracted wires.
# CPE_CTS_REPAIR=0 leaves the tree as built, for a study of a placement that
# is far from closure, where the repair would run for hours.
# Lifting SLVT lifts the SLVT members of the base list too (NAND2xp33,
# HB1xp67, ICGx1, SDFHx4, DFFHQx4 and the rest), so the base list is set
# again at once and holds in the repair as in every other stage.
if {[llength $slvt_cells]} {
  unset_dont_use $slvt_cells
  set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}]
}
if {![info exists ::env(CPE_CTS_REPAIR)] || $::env(CPE_CTS_REPAIR)} {
  # the leaf gates' enables fan out further than at placement
  repair_design -slew_margin 15 -cap_margin 10
  repair_timing -setup -skip_pin_swap -verbose
  hold_slvt_cap cts
  repair_timing -hold -hold_margin 5 -verbose
} else {
  puts "cts: no repair after the tree (CPE_CTS_REPAIR=0)"
}

# Legal placement, tree cells and repair buffers included
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_corners 7_cts
report_design_area

# supplies of the cells made here by odb
global_connect
write_db [file join $results 7_cts.odb]
