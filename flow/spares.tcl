# Spare cells and the metal revision ties, after tie repair and scan stitching

source [file join [file dirname [info script]] setup.tcl]
load_stage 6_repair

set block [ord::get_db_block]

# Group kit
# Thirty gates and eight flops behind their own clock gate cover a logic fix
# in one unit; the buffers, the inverter and the delay cell cover a timing
# fix. Two low ties hold every input, and a high tie stands spare.
# The kit is LVT so that a fix of release 1.2.1's size closes at 833 ps,
# except the delay cell, which stays RVT because a hold fix wants its delay.
set kit {
  INVx2 L 4  NAND2x1 L 4  NOR2x1 L 4  AND2x2 L 2  OR2x2 L 2  XOR2x1 L 2  XNOR2x1 L 2
  AOI22x1 L 2  OAI22x1 L 2  AO22x1 L 2  AOI21x1 L 2  OAI21x1 L 2
  BUFx2 L 1  BUFx6f L 1  INVx4 L 1  HB4xp67 R 1
  DFFHQNx1 L 8  ICGx1 L 1
}

proc kit_master {kind vt} {
  set master [[ord::get_db] findMaster ${kind}_ASAP7_75t_$vt]
  if {$master eq "NULL"} {
    error "spare kit cell ${kind}_ASAP7_75t_$vt is not in the database"
  }
  return $master
}

# Macro keep-outs
# Each macro is kept clear by 4 um, and by 10 um on its pin edge, where the
# channel carries its address and data wires. The two edges of a lane's
# channel face each other, so the whole channel stays clear.
set core [$block getCoreArea]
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
  set left [um 4]
  set right [um 4]
  if {$pins && $pin_x / $pins < ([$box xMin] + [$box xMax]) / 2} {
    set left [um 10]
  } elseif {$pins} {
    set right [um 10]
  }
  lappend keep_outs [list [expr {[$box xMin] - $left}] [expr {[$box yMin] - [um 4]}] \
    [expr {[$box xMax] + $right}] [expr {[$box yMax] + [um 4]}]]
}

# Group sites
# The sites come from the core and the macros alone, so every placement of
# the floorplan gets the same 48. They form a grid of 8 columns by 6 rows
# whose outer sites stand 9 um inside the core edges. A site whose group
# (at most 7 by 2.2 um) would reach into a keep-out moves to the nearest
# point, on a 0.25 um grid, where it is clear of them all.
set columns 8
set rows 6
set margin [um 9]
set half_width [um 3.5]
set half_height [um 1.1]
set group_keep_outs [lmap box $keep_outs {
  lassign $box x0 y0 x1 y1
  list [expr {$x0 - $half_width}] [expr {$y0 - $half_height}] [expr {$x1 + $half_width}] [expr {$y1 + $half_height}]
}]
set site_box [list [expr {[$core xMin] + $half_width}] [expr {[$core yMin] + $half_height}] \
  [expr {[$core xMax] - $half_width}] [expr {[$core yMax] - $half_height}]]

proc is_clear {x y} {
  global group_keep_outs site_box
  lassign $site_box x0 y0 x1 y1
  if {$x < $x0 || $x > $x1 || $y < $y0 || $y > $y1} {
    return 0
  }
  foreach box $group_keep_outs {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      return 0
    }
  }
  return 1
}

# Rings grow until no closer clear point can remain.
proc nearest_clear {x y} {
  set step [um 0.25]
  set best {}
  for {set ring 0} {$ring <= 400} {incr ring} {
    if {$best ne "" && $ring * $step > [lindex $best 0]} break
    for {set dx -$ring} {$dx <= $ring} {incr dx} {
      for {set dy -$ring} {$dy <= $ring} {incr dy} {
        if {max(abs($dx), abs($dy)) != $ring} continue
        set cx [expr {$x + $dx * $step}]
        set cy [expr {$y + $dy * $step}]
        if {![is_clear $cx $cy]} continue
        set distance [expr {hypot($dx * $step, $dy * $step)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
          set best [list $distance $cx $cy]
        }
      }
    }
  }
  if {$best eq ""} {
    error "no clear spare site within 100 um of ($x, $y)"
  }
  return [lrange $best 1 2]
}

set pitch_x [expr {double([$core dx] - 2 * $margin) / ($columns - 1)}]
set pitch_y [expr {double([$core dy] - 2 * $margin) / ($rows - 1)}]
set sites {}
set listing [open [file join $reports spare_sites.txt] w]
puts $listing "group  grid x, y (um)     site x, y (um)     moved (um)"
for {set column 0} {$column < $columns} {incr column} {
  for {set row 0} {$row < $rows} {incr row} {
    set x [expr {[$core xMin] + $margin + round($column * $pitch_x)}]
    set y [expr {[$core yMin] + $margin + round($row * $pitch_y)}]
    set site [nearest_clear $x $y]
    lassign $site site_x site_y
    puts $listing [format "%02d     %7.2f %7.2f    %7.2f %7.2f    %6.2f" [llength $sites] \
      [dbu_to_um $x] [dbu_to_um $y] [dbu_to_um $site_x] [dbu_to_um $site_y] [dbu_to_um [expr {hypot($site_x - $x, $site_y - $y)}]]]
    lappend sites $site
  }
}
close $listing

# Group layout
# Cells go in rows of about 6 um, centred on the site, and the detailed
# placer makes them legal with the rest. The combinational cells and ties
# are dont_touch, so that no repair resizes or removes them. The flops and
# the gate are not: the tree builder must be free to reconnect the gate's
# clock pin.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set masters [list [kit_master TIELOx1 R] [kit_master TIELOx1 R] [kit_master TIEHIx1 R] [kit_master ICGx1 L]]
foreach {kind vt count} $kit {
  if {$kind eq "ICGx1"} continue
  for {set index 0} {$index < $count} {incr index} {
    lappend masters [kit_master $kind $vt]
  }
}
set offsets {}
set x 0
set y 0
set width 0
foreach master $masters {
  if {$x > [um 6]} {
    set x 0
    incr y $row_height
  }
  lappend offsets [list $x $y]
  incr x [$master getWidth]
  set width [expr {max($width, $x)}]
}
set height [expr {$y + $row_height}]
if {$width > 2 * $half_width || $height > 2 * $half_height} {
  error "a spare group spans [dbu_to_um $width] by [dbu_to_um $height] um, more than its site allows"
}

# Groups
set clock_net [[$block findBTerm clk] getNet]

proc new_net {name} {
  return [odb::dbNet_create [ord::get_db_block] $name]
}

set group_index 0
set cell_count 0
foreach site $sites {
  lassign $site site_x site_y
  set group [format spare_g%02d $group_index]
  set placed {}

  set ties {}
  foreach index {0 1} {
    set tie [odb::dbInst_create $block [kit_master TIELOx1 R] ${group}_tielo$index]
    set net [new_net ${group}_tielo${index}_net]
    [$tie findITerm L] connect $net
    lappend ties $net
    lappend placed $tie
  }
  lappend placed [odb::dbInst_create $block [kit_master TIEHIx1 R] ${group}_tiehi]

  set gate [odb::dbInst_create $block [kit_master ICGx1 L] ${group}_gate]
  [$gate findITerm CLK] connect $clock_net
  set gated_net [new_net ${group}_gated_clk]
  [$gate findITerm GCLK] connect $gated_net
  lappend placed $gate

  set input_index 0
  foreach {kind vt count} $kit {
    if {$kind eq "ICGx1"} continue
    for {set index 0} {$index < $count} {incr index} {
      set inst [odb::dbInst_create $block [kit_master $kind $vt] ${group}_[string tolower $kind]_$index]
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

  # Origin on the site and row grid, so that the group's centre is the site
  set origin_x [expr {[$core xMin] + (($site_x - $width / 2 - [$core xMin]) / $site_width) * $site_width}]
  set origin_y [expr {[$core yMin] + (($site_y - $height / 2 - [$core yMin]) / $row_height) * $row_height}]
  foreach inst $placed offset $offsets {
    lassign $offset dx dy
    $inst setLocation [expr {$origin_x + $dx}] [expr {$origin_y + $dy}]
    $inst setPlacementStatus PLACED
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
  set other [expr {$value eq "low" ? "TIEHIx1" : "TIELOx1"}]
  set spare [odb::dbInst_create $block [kit_master $other R] spare_revision_tie_$bit]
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
puts "spares: $group_index groups on the floorplan's sites, $cell_count cells, $revision_bits revision ties with a spare each"

save_stage 6_spares
