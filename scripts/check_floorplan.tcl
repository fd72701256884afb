# Floorplan and scan targets on the placed design
#
# Usage: openroad -exit -no_init scripts/check_floorplan.tcl
# with CPE_RESULTS set to the run folder; CPE_CHECK_DB names another placed
# database. Every failure is printed, and the script exits non-zero.

set results $::env(CPE_RESULTS)
set placed [expr {[info exists ::env(CPE_CHECK_DB)] ? $::env(CPE_CHECK_DB) : [file join $results placed.odb]}]
set failures 0

proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}

proc pass {message} {
  puts "ok   $message"
}

proc um {dbu} {
  return [expr {$dbu / 1000.0}]
}

proc box_area {box} {
  return [expr {[um [$box dx]] * [um [$box dy]]}]
}

# Starting utilization, on the scan netlist before placement, and the outline
set scan_db [odb::dbDatabase_create]
odb::read_db $scan_db [file join $results 4_scan.odb]
set block [[$scan_db getChip] getBlock]
set core [$block getCoreArea]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match TAPCELL* [$master getName]]} continue
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set utilization [expr {100 * ($cell_area + $macro_area) / [box_area $core]}]
# The outline was derived at 52% from the freeze netlist and is held since
# (scripts/check_util.tcl repeats the derivation), so today's figure is
# reported, and the die must be the frozen one.
set die [$block getDieArea]
if {abs([um [$die dx]] - 250.614) <= 0.001 && abs([um [$die dy]] - 179.010) <= 0.001} {
  pass [format "frozen outline 250.614 x 179.010 um, starting utilization today %.2f%% (cells %.0f um2, macros %.0f um2)" \
    $utilization $cell_area $macro_area]
} else {
  fail [format "outline %.3f x %.3f um is not the frozen 250.614 x 179.010 um" [um [$die dx]] [um [$die dy]]]
}
read_db $placed
set db [ord::get_db]
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]

# Outline
set aspect [expr {double([$die dx]) / [$die dy]}]
if {abs($aspect - 1.4) <= 0.002} {
  pass [format "outline %.3f x %.3f um, aspect %.4f" [um [$die dx]] [um [$die dy]] $aspect]
} else {
  fail [format "outline aspect %.4f, planned 1.4" $aspect]
}

# Banks
set banks {}
set lines {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    fakeram_256x64 {
      set name [$inst getName]
      regexp -nocase {lane\D*(\d+)} $name -> lane
      set role [expr {[regexp -nocase {hist} $name] ? "history" : "weights"}]
      dict set banks $lane $role $inst
    }
    fakeregfile_32x46 {
      lappend lines $inst
    }
  }
}
if {[dict size $banks] != 4 || [llength $lines] != 1} {
  fail "expected 4 lanes of banks and one delay line"
}

set edge_tolerance 50
dict for {lane roles} $banks {
  foreach role {history weights} {
    set inst [dict get $roles $role]
    set box [$inst getBBox]
    set wanted [expr {$role eq "history" ? "MY" : "R0"}]
    if {[$inst getOrient] ne $wanted} {
      fail "lane $lane $role bank is [$inst getOrient], planned $wanted"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      fail "lane $lane $role bank is [$inst getPlacementStatus], not fixed"
    }
    if {$lane in {0 1}} {
      if {[$core yMax] - [$box yMax] > $edge_tolerance || [$box yMax] > [$core yMax]} {
        fail "lane $lane $role bank is not flush with the north core edge"
      }
    } elseif {[$box yMin] != [$core yMin]} {
      fail "lane $lane $role bank is not flush with the south core edge"
    }
  }
  set weights_x [[[dict get $roles weights] getBBox] xMin]
  set history_x [[[dict get $roles history] getBBox] xMax]
  set channel [um [expr {$weights_x - $history_x}]]
  if {$channel < 14.0 || $channel > 16.0} {
    fail [format "lane %s channel %.2f um, planned about 15" $lane $channel]
  } else {
    pass [format "lane %s banks MY and R0, channel %.2f um" $lane $channel]
  }
}
proc bank_x {banks lane} {
  return [[[dict get $banks $lane history] getBBox] xMin]
}
if {[bank_x $banks 0] >= [bank_x $banks 1] || [bank_x $banks 3] >= [bank_x $banks 2]} {
  fail "lanes are not 0 and 1 north, 3 and 2 south, from west to east"
}
set line [lindex $lines 0]
if {[[$line getBBox] xMin] != [$core xMin] || [$line getOrient] ne "MY"} {
  fail "delay line is not mirrored against the west core edge"
} else {
  pass "delay line mirrored against the west core edge"
}

# Macros inside the core, apart, and 2 um clear of cells
set halo 2000
set macros [concat [dict values [dict get $banks 0]] [dict values [dict get $banks 1]] \
  [dict values [dict get $banks 2]] [dict values [dict get $banks 3]] $lines]
foreach macro $macros {
  set box [$macro getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "[$macro getName] lies outside the core"
  }
  foreach other $macros {
    set near [$other getBBox]
    if {$other ne $macro && [$box xMax] > [$near xMin] && [$box xMin] < [$near xMax] &&
        [$box yMax] > [$near yMin] && [$box yMin] < [$near yMax]} {
      fail "[$macro getName] overlaps [$other getName]"
    }
  }
}
set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  foreach macro $macros {
    set keepout [$macro getBBox]
    if {[$box xMax] > [$keepout xMin] - $halo && [$box xMin] < [$keepout xMax] + $halo &&
        [$box yMax] > [$keepout yMin] - $halo && [$box yMin] < [$keepout yMax] + $halo} {
      if {$intruders < 5} {
        fail "[$inst getName] lies within 2 um of [$macro getName]"
      }
      incr intruders
    }
  }
}
if {$intruders == 0} {
  pass "no cell within 2 um of a macro"
}

# Pin sides
set south_x0 [[[dict get $banks 3 weights] getBBox] xMax]
set south_x1 [[[dict get $banks 2 history] getBBox] xMin]
set misplaced 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  if {[string match s_axis_* $name]} {
    set good [expr {[$box xMin] == [$die xMin]}]
  } elseif {[string match m_axis_* $name]} {
    set good [expr {[$box xMax] == [$die xMax]}]
  } else {
    set good [expr {[$box yMin] == [$die yMin] && [$box xMin] > $south_x0 && [$box xMax] < $south_x1}]
  }
  if {!$good} {
    fail "pin $name is off its edge"
    incr misplaced
  }
}
if {$misplaced == 0} {
  pass "s_axis pins west, m_axis east, clock, reset and scan south between lanes 3 and 2"
}

# Routing layers
# Signals and supplies stay on M1 to M7, and the block's routing layers end at M7.
set tech [$db getTech]
set top_level [[$tech findLayer M7] getRoutingLevel]
if {[$block getMaxRoutingLayer] != $top_level} {
  fail "the block's top routing layer is level [$block getMaxRoutingLayer], not M7"
}
set high 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      set layer [$shape getTechLayer]
      if {![$shape isVia] && [$layer getRoutingLevel] > $top_level} {
        incr high
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
        incr high
      }
    }
  }
}
if {$high} {
  fail "$high shapes above M7"
} else {
  pass "routing layers end at M7, no metal on M8 or M9"
}

# Reserved M7 tracks
# Tracks 64 to 95 of every 96, counted from the M7 grid's origin, carry no
# metal of the block and are covered by routing blockages.
set m7 [$tech findLayer M7]
set grid [$block findTrackGrid $m7]
set origins [$grid getGridX]
set reserved {}
for {set index 0} {$index < [llength $origins]} {incr index} {
  if {$index % 96 >= 64} {
    set x [lindex $origins $index]
    lappend reserved [list [expr {$x - 16}] [expr {$x + 16}]]
  }
}
set blocked {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] eq $m7 && [$box yMin] <= [$die yMin] && [$box yMax] >= [$die yMax]} {
    lappend blocked [list [$box xMin] [$box xMax]]
  }
}
set uncovered 0
foreach track $reserved {
  lassign $track x0 x1
  set covered 0
  foreach span $blocked {
    if {[lindex $span 0] <= $x0 && [lindex $span 1] >= $x1} {
      set covered 1
      break
    }
  }
  if {!$covered} {
    incr uncovered
  }
}
proc on_reserved {x0 x1} {
  global reserved
  foreach track $reserved {
    if {$x1 > [lindex $track 0] && $x0 < [lindex $track 1]} {
      return 1
    }
  }
  return 0
}
proc on_m7 {shape} {
  global m7
  if {[$shape isVia]} {
    set via [$shape getTechVia]
    if {$via eq "NULL"} {
      set via [$shape getVia]
    }
    return [expr {[$via getTopLayer] eq $m7 || [$via getBottomLayer] eq $m7}]
  }
  return [expr {[$shape getTechLayer] eq $m7}]
}
set metal 0
set paths [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape getTechLayer] eq $m7 && [on_reserved [$shape xMin] [$shape xMax]]} {
        incr metal
      }
    }
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    $paths begin $wire
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {[on_m7 $shape] && [on_reserved [$shape xMin] [$shape xMax]]} {
          incr metal
        }
      }
    }
  }
}
if {$uncovered || $metal} {
  fail "reserved M7 tracks: $uncovered not blocked, $metal shapes on them"
} else {
  pass "[llength $reserved] of [llength $origins] M7 tracks reserved, blocked and free"
}

# Scan chains
# Each chain is followed from scan_in through any buffers to the SI of the
# next flop, and from its QN on, until it reaches scan_out.
proc loads_through_buffers {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|HB|INV)} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      } else {
        lappend found $iterm
      }
    }
    foreach bterm [$net getBTerms] {
      lappend found $bterm
    }
  }
  return $found
}

set chained {}
set lengths {}
for {set chain 0} {$chain < 8} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  set net [expr {$port eq "NULL" ? "NULL" : [$port getNet]}]
  set length 0
  set ended 0
  while {$net ne "NULL"} {
    set next "NULL"
    foreach load [loads_through_buffers $net] {
      if {[string match *dbBTerm $load]} {
        if {[$load getName] eq "scan_out\[$chain\]"} {
          set ended 1
        }
      } elseif {[string match "*SDFH*" [[[$load getInst] getMaster] getName]] && [[$load getMTerm] getName] eq "SI"} {
        set flop [$load getInst]
        if {[dict exists $chained $flop]} {
          fail "[$flop getName] is on chains [dict get $chained $flop] and $chain"
          set next "NULL"
          break
        }
        dict set chained $flop $chain
        set next [[$flop findITerm QN] getNet]
        incr length
      }
    }
    if {$ended} break
    set net $next
  }
  if {!$ended} {
    fail "chain $chain does not reach scan_out\[$chain\]"
  }
  lappend lengths $length
}
# A spare flop is used by a change when its D is on a net that none of its
# group's ties drives, or its output drives a pin.
proc is_used {inst} {
  if {![regexp {^spare_g(\d+)_} [$inst getName] -> group]} {
    return 0
  }
  set data [[$inst findITerm D] getNet]
  if {$data ne "NULL"} {
    foreach iterm [$data getITerms] {
      if {[$iterm isOutputSignal] && ![string match spare_g${group}_tie* [[$iterm getInst] getName]]} {
        return 1
      }
    }
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getITerms]] > 1} {
      return 1
    }
  }
  return 0
}

set flops 0
set left_out 0
set spare_flops 0
set used_flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential]} continue
  if {[$master isBlock] || [string match ICG* [$master getName]]} continue
  # Spare flops stay off the chains, also once a change uses them, since a
  # metal change cannot stitch a flop into a chain.
  if {[string match spare_* [$inst getName]]} {
    if {[string match SDF* [$master getName]]} {
      fail "spare flop [$inst getName] is a scan flop"
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getName] eq [[[$block findBTerm scan_en] getNet] getName]} {
        fail "spare flop [$inst getName] is on scan_en"
      }
    }
    incr spare_flops
    incr used_flops [is_used $inst]
    continue
  }
  incr flops
  if {![string match SDFH* [$master getName]] || ![dict exists $chained $inst]} {
    if {$left_out < 5} {
      fail "[$inst getName] ([$master getName]) is on no chain"
    }
    incr left_out
  }
}
set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
if {$longest - $shortest > 1} {
  fail "chains unbalanced: $lengths"
}
if {$left_out == 0 && $longest - $shortest <= 1} {
  pass "8 chains of $shortest to $longest flops hold all $flops flops, $spare_flops spare flops off the chains ($used_flops used by a change)"
}

if {$failures} {
  puts "check_floorplan: FAIL ($failures)"
  exit 1
}
puts "check_floorplan: pass"
