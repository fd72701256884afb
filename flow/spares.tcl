# Spare cells and the metal revision ties, after tie repair and scan stitching

source [file join [file dirname [info script]] setup.tcl]
load_stage 6_repair

set block [ord::get_db_block]
set db [ord::get_db]

# Group kit
# Thirty gates and eight flops behind their own clock gate cover a logic fix
# in one unit; the buffers, the inverter and the delay cell cover a timing
# fix. Two low ties hold every input, and a high tie stands spare.
set kit {
  INVx2 4 NAND2x1 4 NOR2x1 4 AND2x2 2 OR2x2 2 XOR2x1 2 XNOR2x1 2
  AOI22x1 2 OAI22x1 2 AO22x1 2 AOI21x1 2 OAI21x1 2
  BUFx2 1 BUFx6f 1 INVx4 1 HB4xp67 1
  DFFHQNx1 8 ICGx1 1
}
set suffix _ASAP7_75t_R

# Logic cells and keep-outs
# Each macro is kept clear by 4 um, and by 10 um on its pin edge, where the
# channel carries its address and data wires. The two edges of a lane's
# channel face each other, so the whole channel stays clear.
set core [$block getCoreArea]
set keep_outs {}
set logic {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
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
    set left [um 4]
    set right [um 4]
    if {$pins && $pin_x / $pins < ([$box xMin] + [$box xMax]) / 2} {
      set left [um 10]
    } elseif {$pins} {
      set right [um 10]
    }
    lappend keep_outs [list [expr {[$box xMin] - $left}] [expr {[$box yMin] - [um 4]}] \
      [expr {[$box xMax] + $right}] [expr {[$box yMax] + [um 4]}]]
    continue
  }
  if {[$master getType] ne "CORE" || [string match TAPCELL* [$master getName]]} continue
  lassign [$inst getLocation] x y
  lappend logic [list [expr {$x + [$master getWidth] / 2}] [expr {$y + [$master getHeight] / 2}]]
}

# Group sites
# A group stands at the centre of the logic in each square of 36 um with 150
# cells or more, and two stand in a square with more than 4,500 cells (the
# lanes and the transform), one at the centre of each half.
set pitch [um 36]
set squares {}
foreach point $logic {
  lassign $point x y
  set key [list [expr {($x - [$core xMin]) / $pitch}] [expr {($y - [$core yMin]) / $pitch}]]
  dict lappend squares $key $point
}

proc centre {points} {
  set sum_x 0
  set sum_y 0
  foreach point $points {
    lassign $point x y
    incr sum_x $x
    incr sum_y $y
  }
  set count [llength $points]
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

proc inside {x y keep_outs} {
  foreach box $keep_outs {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      return 1
    }
  }
  return 0
}

# Nearest point clear of every keep-out, on a 1 um grid around the site
proc clear_of {x y keep_outs} {
  set step [um 1]
  for {set ring 0} {$ring <= 60} {incr ring} {
    set best {}
    for {set dx -$ring} {$dx <= $ring} {incr dx} {
      for {set dy -$ring} {$dy <= $ring} {incr dy} {
        if {max(abs($dx), abs($dy)) != $ring} continue
        set cx [expr {$x + $dx * $step}]
        set cy [expr {$y + $dy * $step}]
        if {[inside $cx $cy $keep_outs]} continue
        set distance [expr {hypot($dx, $dy)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
          set best [list $distance $cx $cy]
        }
      }
    }
    if {$best ne ""} {
      return [lrange $best 1 2]
    }
  }
  error "no place clear of the keep-outs near ($x, $y)"
}

set sites {}
foreach key [lsort -dictionary [dict keys $squares]] {
  set points [dict get $squares $key]
  set count [llength $points]
  if {$count < 150} continue
  if {$count > 4500} {
    set points [lsort -integer -index 0 $points]
    set half [expr {$count / 2}]
    lappend sites [centre [lrange $points 0 [expr {$half - 1}]]] [centre [lrange $points $half end]]
  } else {
    lappend sites [centre $points]
  }
}

# Groups
# Cells go in rows of about 6 um at the site, and the detailed placer makes
# them legal with the rest. The combinational cells and ties are dont_touch,
# so that no repair resizes or removes them. The flops and the gate are not:
# the tree builder must be free to reconnect the gate's clock pin.
set row_height [[lindex [$block getRows] 0] getSite]
set row_height [$row_height getHeight]
set clock_net [[$block findBTerm clk] getNet]

proc new_net {name} {
  return [odb::dbNet_create [ord::get_db_block] $name]
}

# A group spans about 7 by 1.1 um about its site.
set group_keep_outs [lmap box $keep_outs {
  lassign $box x0 y0 x1 y1
  list [expr {$x0 - [um 3.5]}] [expr {$y0 - [um 1.1]}] [expr {$x1 + [um 3.5]}] [expr {$y1 + [um 1.1]}]
}]
set group_index 0
set cell_count 0
foreach site $sites {
  lassign [clear_of {*}$site $group_keep_outs] site_x site_y
  set site_x [expr {max([$core xMin] + [um 4], min([$core xMax] - [um 10], $site_x))}]
  set site_y [expr {max([$core yMin] + [um 2], min([$core yMax] - [um 2], $site_y))}]
  set group [format spare_g%02d $group_index]
  set x [expr {$site_x - [um 3]}]
  set y $site_y
  set placed {}

  set ties {}
  foreach index {0 1} {
    set tie [odb::dbInst_create $block [$db findMaster TIELOx1$suffix] ${group}_tielo$index]
    set net [new_net ${group}_tielo${index}_net]
    [$tie findITerm L] connect $net
    lappend ties $net
    lappend placed $tie
  }
  set spare_high [odb::dbInst_create $block [$db findMaster TIEHIx1$suffix] ${group}_tiehi]
  lappend placed $spare_high

  set gate [odb::dbInst_create $block [$db findMaster ICGx1$suffix] ${group}_gate]
  [$gate findITerm CLK] connect $clock_net
  set gated_net [new_net ${group}_gated_clk]
  [$gate findITerm GCLK] connect $gated_net
  lappend placed $gate

  set input_index 0
  foreach {kind count} $kit {
    if {$kind eq "ICGx1"} continue
    for {set index 0} {$index < $count} {incr index} {
      set inst [odb::dbInst_create $block [$db findMaster $kind$suffix] ${group}_[string tolower $kind]_$index]
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        if {[[$iterm getMTerm] getName] eq "CLK"} {
          $iterm connect $gated_net
        } else {
          $iterm connect [lindex $ties [expr {$input_index % 2}]]
          incr input_index
        }
      }
      lappend placed $inst
    }
  }
  foreach pin {ENA SE} {
    [$gate findITerm $pin] connect [lindex $ties [expr {$input_index % 2}]]
    incr input_index
  }

  set row_start $x
  foreach inst $placed {
    if {$x - $row_start > [um 6]} {
      set x $row_start
      set y [expr {$y + $row_height}]
    }
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    set x [expr {$x + [[$inst getMaster] getWidth]}]
  }
  incr cell_count [llength $placed]
  incr group_index
}

# Metal revision ties
# Each bit's tie gets a spare of the other value half a micron away, so that
# a metal change moves one connection. Both stay as placed, and tie repair,
# which runs before this stage, never sees them.
set revision_bits 0
set kept {}
foreach inst [$block getInsts] {
  if {![regexp {g_metal_revision\\?\[(\d+)\\?\]\.g_(low|high)\.u_tie$} [$inst getName] -> bit value]} continue
  set other [expr {$value eq "low" ? "TIEHIx1$suffix" : "TIELOx1$suffix"}]
  set spare [odb::dbInst_create $block [$db findMaster $other] spare_revision_tie_$bit]
  lassign [$inst getLocation] x y
  $spare setLocation [expr {$x + [um 0.5]}] $y
  $spare setPlacementStatus PLACED
  lappend kept $inst $spare
  incr revision_bits
}
if {$revision_bits != 8} {
  error "found $revision_bits metal revision ties, expected 8"
}

global_connect
check_supplies

# Kept from repair, resizing and removal, once the supplies are connected
foreach inst [$block getInsts] {
  if {![string match spare_g* [$inst getName]]} continue
  if {[regexp {^(DFF|ICG)} [[$inst getMaster] getName]]} continue
  lappend kept $inst
}
foreach inst $kept {
  $inst setDoNotTouch 1
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      [$iterm getNet] setDoNotTouch 1
    }
  }
}
puts "spares: $group_index groups, $cell_count cells, $revision_bits revision ties with a spare each"

save_stage 6_spares
