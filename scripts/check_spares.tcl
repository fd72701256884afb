# Spare cells against the plan's kit and the floorplan's spare sites
#
# Usage: openroad -exit -no_init scripts/check_spares.tcl
# CPE_CHECK_DB names the database (default: the final one), CPE_PLAN the
# specification whose section ECO readiness gives the kit, the group count,
# the distance to a complete group and the distance of a revision tie to its
# spare, and CPE_METAL_REVISION the metal revision that the ties must give.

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
  if {[regexp {^``([A-Za-z0-9]+)``\s+(R|L|SL)\s+(\d+)\s+([\d,]+)\s} $line -> kind vt per_group total]} {
    dict set kit $kind [list $per_group [string map {, ""} $total] $vt]
  } elseif {[regexp {^``([A-Za-z0-9]+)``\s+\d} $line -> kind]} {
    fail "the spare kit table gives no threshold voltage for $kind"
  } elseif {[regexp {^``} $line]} {
    fail "unparsed row of the spare kit table: $line"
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
set expected_revision [expr {[info exists ::env(CPE_METAL_REVISION)] ? $::env(CPE_METAL_REVISION) : ""}]
if {![string is integer -strict $expected_revision] || $expected_revision < 0 || $expected_revision > 255} {
  fail "CPE_METAL_REVISION '$expected_revision' is no metal revision from 0 to 255"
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

proc vt_of {master} {
  if {![regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> vt]} {
    return "none"
  }
  return $vt
}

proc centre_of {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc is_tie {inst} {
  return [string match TIE* [[$inst getMaster] getName]]
}

proc driver_of {net} {
  if {$net eq "NULL"} {
    return "NULL"
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

# The clock gate behind a clock pin, through buffers, or NULL
proc gate_behind {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 20} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return "NULL"
    }
    set inst [$driver getInst]
    if {[[$driver getMTerm] getName] eq "GCLK"} {
      return $inst
    }
    if {![regexp {^(BUF|HB|CKBUF)} [[$inst getMaster] getName]]} {
      return "NULL"
    }
    set net [[$inst findITerm A] getNet]
  }
  return "NULL"
}

# Groups and the nets of their ties
set groups {}
set tie_nets {}
foreach inst [$block getInsts] {
  if {![regexp {^spare_g(\d+)_} [$inst getName] -> group]} continue
  dict lappend groups $group $inst
  if {[is_tie $inst]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        dict lappend tie_nets $group [$iterm getNet]
      }
    }
  }
}

# Connections
# A spare is used by a change when a signal pin other than its clock is on
# a net that is not one of its group's tie nets, or when an output drives
# anything beyond the kit's own loads. Used spares count as logic.
set totals {}
set vts {}
set used {}
set used_count 0
set logic {}
set open_inputs 0
set loaded_outputs 0
dict for {group members} $groups {
  set own_ties [expr {[dict exists $tie_nets $group] ? [dict get $tie_nets $group] : {}}]
  foreach inst $members {
    set name [$inst getName]
    set kind [kind_of [$inst getMaster]]
    dict incr totals $kind
    dict incr vts "$kind [vt_of [$inst getMaster]]"
    set in_use 0
    set open {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND}} continue
      set pin [[$iterm getMTerm] getName]
      set net [$iterm getNet]
      if {[$iterm isInputSignal]} {
        # gate clock on the tree, flop clocks on a gate
        if {$pin eq "CLK"} {
          if {$net eq "NULL"} {
            fail "$name/CLK is open"
            incr open_inputs
          }
          continue
        }
        if {[driver_of $net] eq "NULL"} {
          lappend open $pin
        } elseif {$net ni $own_ties} {
          set in_use 1
        }
      } elseif {[$iterm isOutputSignal] && $net ne "NULL"} {
        foreach other [$net getITerms] {
          if {$other eq $iterm || ![$other isInputSignal]} continue
          set load [[$other getInst] getName]
          if {[is_tie $inst]} {
            if {![string match spare_g${group}_* $load]} {
              if {$loaded_outputs < 5} {
                fail "$name/$pin drives $load"
              }
              incr loaded_outputs
            }
          } elseif {$kind ne "ICGx1" || ![string match spare_g${group}_dffhqnx1_* $load]} {
            set in_use 1
          }
        }
        if {[llength [$net getBTerms]]} {
          if {[is_tie $inst]} {
            fail "$name/$pin drives a port"
            incr loaded_outputs
          } else {
            set in_use 1
          }
        }
      }
    }

    if {!$in_use} {
      foreach pin $open {
        if {$open_inputs < 5} {
          fail "$name/$pin is not on a tie cell"
        }
        incr open_inputs
      }
      continue
    }

    # Used spares
    dict set used $group $kind [expr {[dict exists $used $group $kind] ? [dict get $used $group $kind] + 1 : 1}]
    incr used_count
    lappend logic [centre_of $inst]
    foreach pin $open {
      fail "used spare $name/$pin is open"
    }
    # The timer passes no edge through a gate whose enable is tied, either
    # way, so a used flop behind one would go untimed.
    if {$kind eq "DFFHQNx1"} {
      set gate [gate_behind [$inst findITerm CLK]]
      if {$gate eq "NULL"} {
        fail "used spare flop $name is not behind a clock gate"
        continue
      }
      set enable [driver_of [[$gate findITerm ENA] getNet]]
      if {$enable eq "NULL"} {
        fail "used spare flop $name is behind [$gate getName], whose enable is open"
      } elseif {[is_tie [$enable getInst]]} {
        fail "used spare flop $name is behind [$gate getName], whose enable is tied to [[$enable getInst] getName]"
      }
    }
  }
}

# Everything else that is logic
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match spare_* [$inst getName]] || [$master isBlock] || [$master getType] ne "CORE"} continue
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
dict for {key found} $vts {
  lassign $key kind vt
  if {[dict exists $kit $kind] && $vt ne [lindex [dict get $kit $kind] 2]} {
    fail "$found spare $kind are $vt, the plan gives [lindex [dict get $kit $kind] 2]"
  }
}
if {[dict size $groups] != $group_count} {
  fail "[dict size $groups] spare groups, the plan gives $group_count"
}

# Complete groups and their centres, and the groups that no change uses
set centres {}
set untouched {}
set group_centres {}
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
  set centre [list [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]]
  dict set group_centres $group $centre
  if {$complete} {
    lappend centres $centre
    if {![dict exists $used $group]} {
      lappend untouched $centre
    }
  }
}

# Spare sites
# The sites follow from the core and the macros alone: a grid of 8 columns
# by 6 rows, the outer sites 9 um inside the core edges, and a site whose
# group (7 by 2.2 um) would reach into a macro's keep-out (4 um, 10 um on its
# pin edge) moved to the nearest clear point on a 0.25 um grid. Group N must
# stand on site N, its centre within the legalizer's reach of it.
set core [$block getCoreArea]
set columns 8
set rows 6
set site_reach_um 2.0
if {$group_count != $columns * $rows} {
  fail "the plan gives $group_count groups, the site grid has [expr {$columns * $rows}]"
}
set keep_outs {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set pin_x 0
  set pins 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    lassign [$iterm getAvgXY] found x y
    if {$found} {
      incr pin_x $x
      incr pins
    }
  }
  if {!$pins} {
    fail "macro [$inst getName] has no placed signal pin"
    continue
  }
  set left 4.0
  set right 4.0
  if {$pin_x / $pins < ([$box xMin] + [$box xMax]) / 2} {
    set left 10.0
  } else {
    set right 10.0
  }
  lappend keep_outs [list [expr {[$box xMin] - round(($left + 3.5) * $units)}] [expr {[$box yMin] - round(5.1 * $units)}] \
    [expr {[$box xMax] + round(($right + 3.5) * $units)}] [expr {[$box yMax] + round(5.1 * $units)}]]
}
if {![llength $keep_outs]} {
  fail "no macros in $database"
}
set site_limits [list [expr {[$core xMin] + round(3.5 * $units)}] [expr {[$core yMin] + round(1.1 * $units)}] \
  [expr {[$core xMax] - round(3.5 * $units)}] [expr {[$core yMax] - round(1.1 * $units)}]]

proc site_clear {x y} {
  global keep_outs site_limits
  lassign $site_limits x0 y0 x1 y1
  if {$x < $x0 || $x > $x1 || $y < $y0 || $y > $y1} {
    return 0
  }
  foreach box $keep_outs {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      return 0
    }
  }
  return 1
}

proc site_near {x y} {
  global units
  set step [expr {round(0.25 * $units)}]
  set best {}
  for {set ring 0} {$ring <= 400} {incr ring} {
    if {$best ne "" && $ring * $step > [lindex $best 0]} break
    for {set dx -$ring} {$dx <= $ring} {incr dx} {
      for {set dy -$ring} {$dy <= $ring} {incr dy} {
        if {max(abs($dx), abs($dy)) != $ring} continue
        set cx [expr {$x + $dx * $step}]
        set cy [expr {$y + $dy * $step}]
        if {![site_clear $cx $cy]} continue
        set distance [expr {hypot($dx * $step, $dy * $step)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
          set best [list $distance $cx $cy]
        }
      }
    }
  }
  return [lrange $best 1 2]
}

set margin [expr {round(9.0 * $units)}]
set pitch_x [expr {double([$core dx] - 2 * $margin) / ($columns - 1)}]
set pitch_y [expr {double([$core dy] - 2 * $margin) / ($rows - 1)}]
set sites {}
for {set column 0} {$column < $columns} {incr column} {
  for {set row 0} {$row < $rows} {incr row} {
    set site [site_near [expr {[$core xMin] + $margin + round($column * $pitch_x)}] \
      [expr {[$core yMin] + $margin + round($row * $pitch_y)}]]
    if {$site eq ""} {
      fail "site [llength $sites] has no clear place"
      set site {0 0}
    }
    lappend sites $site
  }
}

set on_site 0
set site_offset 0
for {set index 0} {$index < [llength $sites]} {incr index} {
  set group [format %02d $index]
  lassign [lindex $sites $index] x y
  set where [format "(%.2f, %.2f)" [expr {double($x) / $units}] [expr {double($y) / $units}]]
  if {![dict exists $group_centres $group]} {
    fail "site $group at $where has no group"
    continue
  }
  lassign [dict get $group_centres $group] cx cy
  set offset [expr {hypot($cx - $x, $cy - $y) / $units}]
  set site_offset [expr {max($site_offset, $offset)}]
  if {$offset > $site_reach_um} {
    fail [format "group %s stands %.2f um from its site %s" $group $offset $where]
  } else {
    incr on_site
  }
}
dict for {group centre} $group_centres {
  if {[scan $group %d] >= [llength $sites]} {
    fail "group $group has no site in the floorplan's grid"
  }
}

# Distance from a point to the nearest of some centres, in dbu
proc nearest {point centres} {
  lassign $point x y
  set best 1e12
  foreach centre $centres {
    lassign $centre cx cy
    set best [expr {min($best, hypot($x - $cx, $y - $cy))}]
  }
  return $best
}

# Reach: every logic cell within the stated distance of a complete group
set reach [expr {$reach_um * $units}]
set farthest 0
set farthest_untouched 0
set outside 0
set example ""
foreach point $logic {
  set distance [nearest $point $centres]
  set farthest [expr {max($farthest, $distance)}]
  if {$distance > $reach} {
    incr outside
    if {$example eq ""} {
      lassign $point x y
      set example [format "(%.1f, %.1f)" [expr {double($x) / $units}] [expr {double($y) / $units}]]
    }
  }
  if {$used_count} {
    set farthest_untouched [expr {max($farthest_untouched, [nearest $point $untouched])}]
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
# Each bit comes from the load of exactly one tie of its pair: the RTL's own
# tie, or after a change the spare of the other value beside it.
proc is_loaded {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" &&
        ([llength [[$iterm getNet] getITerms]] > 1 || [llength [[$iterm getNet] getBTerms]])} {
      return 1
    }
  }
  return 0
}
set revision_bits 0
set revision 0
set flipped {}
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
  set own [is_loaded $inst]
  set other [is_loaded $spare]
  if {$own && $other} {
    fail "revision bit $bit is loaded on both its tie and its spare"
  } elseif {!$own && !$other} {
    fail "revision bit $bit is loaded on neither its tie nor its spare"
  } else {
    set source [expr {$own ? $inst : $spare}]
    if {[string match TIEHI* [[$source getMaster] getName]]} {
      set revision [expr {$revision | (1 << $bit)}]
    }
    if {$other} {
      lappend flipped $bit
    }
  }
}
if {$revision_bits != 8} {
  fail "$revision_bits metal revision ties, expected 8"
}
if {$revision != $expected_revision} {
  fail "the ties give metal revision $revision, expected $expected_revision"
}

if {!$failures} {
  set total_cells [tcl::mathop::+ {*}[dict values $totals]]
  puts [format "ok   %d groups of %d cells, counts by kind and threshold voltage as the plan gives" [dict size $groups] [expr {$total_cells / max(1, [dict size $groups])}]]
  if {$used_count} {
    puts [format "ok   %d spares in %d %s used by the change and counted as logic, %d of the kit unused" \
      $used_count [dict size $used] [expr {[dict size $used] == 1 ? "group" : "groups"}] [expr {$total_cells - $used_count}]]
    dict for {group kinds} $used {
      set parts {}
      foreach kind [dict keys $kit] {
        if {[dict exists $kinds $kind]} {
          lappend parts "[dict get $kinds $kind] $kind"
        }
      }
      puts "ok   used by the change: spare_g$group: [join $parts {, }]"
    }
    puts "ok   every unused spare input on its group's tie, no unused spare output loaded"
  } else {
    puts "ok   every spare input on a tie cell, no spare output loaded"
  }
  puts [format "ok   %d groups on the floorplan's %d sites, the farthest %.2f um from its site" $on_site [llength $sites] $site_offset]
  puts [format "ok   %d logic cells, the farthest %.1f um from a complete group, limit %s um" [llength $logic] $farthest_um $reach_um]
  if {$used_count} {
    puts [format "ok   %d groups untouched by the change, the farthest logic cell %.1f um from one" \
      [llength $untouched] [expr {$farthest_untouched / $units}]]
  }
  puts "ok   8 metal revision ties in place, each with a spare of the other value within $tie_um um"
  if {[llength $flipped] == 1} {
    puts "ok   metal revision $revision, bit $flipped on its spare tie"
  } elseif {[llength $flipped]} {
    puts "ok   metal revision $revision, bits [join $flipped {, }] on their spare ties"
  } else {
    puts "ok   metal revision $revision, every bit on its own tie"
  }
}
finish
