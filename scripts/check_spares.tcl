# Spare cells against the plan's kit
#
# Usage: openroad -exit -no_init scripts/check_spares.tcl
# CPE_CHECK_DB names the database (default: the final one), CPE_PLAN the
# specification whose section ECO readiness gives the kit, the group count,
# the distance to a complete group and the distance of a revision tie to its
# spare.

set database [expr {[info exists ::env(CPE_CHECK_DB)] ? $::env(CPE_CHECK_DB) : "build/cardigan_cpe/final/final.odb"}]
set plan [expr {[info exists ::env(CPE_PLAN)] ? $::env(CPE_PLAN) : "doc/plan.rst"}]
set failures 0

proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}

proc finish {} {
  global failures
  if {$failures} {
    puts "check_spares: FAIL ($failures)"
    exit 1
  }
  puts "check_spares: pass"
  exit 0
}

# Kit from the plan
if {![file exists $plan]} {
  fail "specification $plan not found"
  finish
}
set channel [open $plan]
set text [read $channel]
close $channel
if {![regexp {\nECO readiness\n-+\n(.*?)(\n[^\n]+\n-+\n|$)} $text -> section]} {
  fail "no section ECO readiness in $plan"
  finish
}
set kit {}
set in_table 0
foreach line [split $section \n] {
  if {[regexp {^Spare cell} $line]} {
    set in_table 1
    continue
  }
  if {!$in_table} continue
  if {[regexp {^``([A-Za-z0-9]+)``\s+(\d+)\s+([\d,]+)\s} $line -> kind per_group total]} {
    dict set kit $kind [list $per_group [string map {, ""} $total]]
  } elseif {[regexp {^Total} $line]} {
    break
  }
}
if {![regexp {(\d+) groups} $section -> group_count]} {
  fail "the ECO readiness section gives no group count"
}
if {![regexp {complete group\s+within (\d+) um} $section -> reach_um]} {
  fail "the ECO readiness section gives no distance to a complete group"
}
if {![regexp {spare tie of the other\s+value within (\d+(?:\.\d+)?) um} $section -> tie_um]} {
  fail "the ECO readiness section gives no distance from a revision tie to its spare"
}
if {[dict size $kit] < 5} {
  fail "the spare kit table in $plan has [dict size $kit] rows"
}
if {$failures} finish

if {![file exists $database]} {
  fail "database $database not found"
  finish
}
read_db $database
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

proc kind_of {master} {
  regsub {_ASAP7_75t_[LRS]L?$} [$master getName] {} kind
  return $kind
}

proc centre_of {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc is_tie {inst} {
  return [string match TIE* [[$inst getMaster] getName]]
}

# Groups, kinds and connections
set groups {}
set totals {}
set logic {}
set open_inputs 0
set loaded_outputs 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$inst getName]
  if {[regexp {^spare_g(\d+)_} $name -> group]} {
    set kind [kind_of $master]
    dict incr totals $kind
    dict lappend groups $group $inst
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND}} continue
      set pin [[$iterm getMTerm] getName]
      set net [$iterm getNet]
      if {[$iterm isInputSignal]} {
        # gate clock on the tree, flop clocks on the group's gate
        if {$pin eq "CLK"} {
          if {$net eq "NULL"} {
            fail "$name/CLK is open"
            incr open_inputs
          }
          continue
        }
        set driver ""
        if {$net ne "NULL"} {
          foreach other [$net getITerms] {
            if {[$other isOutputSignal] && [is_tie [$other getInst]]} {
              set driver [$other getInst]
            }
          }
        }
        if {$driver eq ""} {
          if {$open_inputs < 5} {
            fail "$name/$pin is not on a tie cell"
          }
          incr open_inputs
        }
      } elseif {[$iterm isOutputSignal] && $net ne "NULL"} {
        foreach other [$net getITerms] {
          if {$other eq $iterm || ![$other isInputSignal]} continue
          set load [[$other getInst] getName]
          set expected [expr {[is_tie $inst] || ($kind eq "ICGx1" && [string match spare_g${group}_dffhqnx1_* $load])}]
          if {!$expected || ![string match spare_g${group}_* $load]} {
            if {$loaded_outputs < 5} {
              fail "$name/$pin drives $load"
            }
            incr loaded_outputs
          }
        }
        if {[llength [$net getBTerms]]} {
          fail "$name/$pin drives a port"
          incr loaded_outputs
        }
      }
    }
    continue
  }
  if {[string match spare_* $name] || [$master isBlock] || [$master getType] ne "CORE"} continue
  if {[regexp {^(FILLER|TAPCELL|DECAP)} [$master getName]]} continue
  lappend logic [centre_of $inst]
}

# Count by kind
dict for {kind entry} $kit {
  lassign $entry per_group total
  set found [expr {[dict exists $totals $kind] ? [dict get $totals $kind] : 0}]
  if {$found != $total} {
    fail "$found spare $kind, the plan gives $total"
  }
}
dict for {kind found} $totals {
  if {![dict exists $kit $kind]} {
    fail "$found spare $kind, which the plan's kit does not list"
  }
}
if {[dict size $groups] != $group_count} {
  fail "[dict size $groups] spare groups, the plan gives $group_count"
}

# Complete groups and their centres
set centres {}
dict for {group members} $groups {
  set kinds {}
  set sum_x 0
  set sum_y 0
  foreach inst $members {
    dict incr kinds [kind_of [$inst getMaster]]
    lassign [centre_of $inst] x y
    incr sum_x $x
    incr sum_y $y
  }
  set complete 1
  dict for {kind entry} $kit {
    set found [expr {[dict exists $kinds $kind] ? [dict get $kinds $kind] : 0}]
    if {$found != [lindex $entry 0]} {
      fail "group $group has $found $kind, the kit [lindex $entry 0]"
      set complete 0
    }
  }
  if {$complete} {
    lappend centres [list [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]]
  }
}

# Reach: every logic cell within the stated distance of a complete group
set reach [expr {$reach_um * $units}]
set farthest 0
set outside 0
set example ""
foreach point $logic {
  lassign $point x y
  set nearest 1e12
  foreach centre $centres {
    lassign $centre cx cy
    set distance [expr {hypot($x - $cx, $y - $cy)}]
    if {$distance < $nearest} {
      set nearest $distance
    }
  }
  if {$nearest > $farthest} {
    set farthest $nearest
  }
  if {$nearest > $reach} {
    incr outside
    if {$example eq ""} {
      set example [format "(%.1f, %.1f)" [expr {double($x) / $units}] [expr {double($y) / $units}]]
    }
  }
}
if {![llength $logic]} {
  fail "no logic cells in $database"
}
set farthest_um [expr {$farthest / $units}]
if {$outside} {
  fail [format "%d logic cells lie more than %s um from a complete group, the first at %s, the farthest %.1f um" \
    $outside $reach_um $example $farthest_um]
}

# Metal revision ties and their spares
set revision_bits 0
foreach inst [$block getInsts] {
  if {![regexp {g_metal_revision\\?\[(\d+)\\?\]\.g_(low|high)\.u_tie$} [$inst getName] -> bit value]} continue
  incr revision_bits
  set expected [expr {$value eq "low" ? "TIELO" : "TIEHI"}]
  if {![string match ${expected}x1_* [[$inst getMaster] getName]]} {
    fail "revision bit $bit is [[$inst getMaster] getName]"
  }
  set spare [$block findInst spare_revision_tie_$bit]
  if {$spare eq "NULL"} {
    fail "revision bit $bit has no spare tie"
    continue
  }
  if {[string match ${expected}* [[$spare getMaster] getName]]} {
    fail "spare of revision bit $bit has the same value"
  }
  lassign [centre_of $inst] x y
  lassign [centre_of $spare] sx sy
  set gap [expr {hypot($x - $sx, $y - $sy) / $units}]
  if {$gap > $tie_um} {
    fail [format "spare of revision bit %d is %.2f um from its tie" $bit $gap]
  }
  foreach iterm [$spare getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getITerms]] > 1} {
      fail "spare of revision bit $bit is loaded"
    }
  }
}
if {$revision_bits != 8} {
  fail "$revision_bits metal revision ties, expected 8"
}

if {!$failures} {
  set total_cells [tcl::mathop::+ {*}[dict values $totals]]
  puts [format "ok   %d groups of %d cells, counts by kind as the plan gives" [dict size $groups] [expr {$total_cells / max(1, [dict size $groups])}]]
  puts [format "ok   every spare input on a tie cell, no spare output loaded"]
  puts [format "ok   %d logic cells, the farthest %.1f um from a complete group, limit %s um" [llength $logic] $farthest_um $reach_um]
  puts "ok   8 metal revision ties in place, each with a spare of the other value within $tie_um um"
}
finish
