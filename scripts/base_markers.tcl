# Router's checker markers on a routed database, counted by rule and layer
#
# Usage: openroad -exit -no_init -threads 4 scripts/base_markers.tcl
# CPE_MARKERS_DB names the database and CPE_MARKERS_OUT the folder for the
# checker's report and the table. CPE_MARKERS_GRID (columns rows, default
# 6 5) sets the tiles and CPE_MARKERS_MARGIN (um, default 5) their overlap.

proc fail {message} {
  puts "FAIL base_markers: $message"
  exit 1
}

foreach name {CPE_MARKERS_DB CPE_MARKERS_OUT} {
  if {![info exists ::env($name)]} {
    fail "$name is not set"
  }
}
set database [file normalize $::env(CPE_MARKERS_DB)]
if {![file readable $database]} {
  fail "cannot read $database"
}
set out [file normalize $::env(CPE_MARKERS_OUT)]
file mkdir [file join $out tiles]
set grid [expr {[info exists ::env(CPE_MARKERS_GRID)] ? $::env(CPE_MARKERS_GRID) : {6 5}}]
lassign $grid columns rows
if {[llength $grid] != 2 || ![string is integer -strict $columns] || ![string is integer -strict $rows] || $columns < 1 || $rows < 1} {
  fail "CPE_MARKERS_GRID must be two whole numbers, got $grid"
}
set margin_um [expr {[info exists ::env(CPE_MARKERS_MARGIN)] ? $::env(CPE_MARKERS_MARGIN) : 5}]
if {![string is double -strict $margin_um] || $margin_um < 0} {
  fail "CPE_MARKERS_MARGIN must be a length in um, got $margin_um"
}

# Markers of a report as its three-line entries
proc read_markers {report} {
  if {![file exists $report]} {
    fail "the checker wrote no report $report"
  }
  set channel [open $report]
  set lines [split [string trimright [read $channel] \n] \n]
  close $channel
  if {$lines eq {{}}} {
    return {}
  }
  if {[llength $lines] % 3} {
    fail "$report has [llength $lines] lines, not three a marker"
  }
  set markers {}
  for {set index 0} {$index < [llength $lines]} {incr index 3} {
    set text [join [lrange $lines $index [expr {$index + 2}]] \n]
    if {![regexp {^violation type: [^\n]+\n\s*srcs: [^\n]*\n\s*bbox = \(\S+, \S+\) - \(\S+, \S+\) on Layer \S+$} $text]} {
      fail "cannot read the marker at line [expr {$index + 1}] of $report"
    }
    lappend markers $text
  }
  return $markers
}

if {[catch {read_db $database} message]} {
  fail "cannot read $database: $message"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  fail "$database holds no block"
}
set die [$block getDieArea]
set margin [expr {round($margin_um * [$block getDbUnitsPerMicron])}]

proc tile_box {column row} {
  global die columns rows
  set width [expr {[$die dx] / $columns + 1}]
  set height [expr {[$die dy] / $rows + 1}]
  set x1 [expr {[$die xMin] + $column * $width}]
  set y1 [expr {[$die yMin] + $row * $height}]
  return [list $x1 $y1 [expr {min($x1 + $width, [$die xMax])}] [expr {min($y1 + $height, [$die yMax])}]]
}

# One tile
# Whether the checker reports a marker near the edge of its window depends on
# where the window ends, so each tile is checked with a margin around it and
# keeps only the markers whose lower left corner lies in the tile itself.
if {[info exists ::env(CPE_MARKERS_TILE)]} {
  lassign $::env(CPE_MARKERS_TILE) column row
  lassign [tile_box $column $row] x1 y1 x2 y2
  set x1 [expr {max($x1 - $margin, [$die xMin])}]
  set y1 [expr {max($y1 - $margin, [$die yMin])}]
  set x2 [expr {min($x2 + $margin, [$die xMax])}]
  set y2 [expr {min($y2 + $margin, [$die yMax])}]
  set report [file join $out tiles tile_${column}_${row}.rpt]
  file delete $report
  if {[catch {drt::check_drc -box [list $x1 $y1 $x2 $y2] -output_file $report -marker_name base} message]} {
    fail "the checker stopped on tile $column $row: $message"
  }
  set category [$block findMarkerCategory base]
  if {$category eq "NULL"} {
    fail "the checker left no marker category on tile $column $row"
  }
  set count [llength [read_markers $report]]
  if {$count != [$category getMarkerCount]} {
    fail "read $count markers from $report, the checker counted [$category getMarkerCount]"
  }
  puts "base_markers: tile $column $row ($x1 $y1) ($x2 $y2) $count markers"
  exit
}

# Every tile in a session of its own
# The checker keeps its memory from one call to the next (about 1.5 GB a
# tile on this block), so each tile runs in a fresh session.
set start [clock seconds]
set markers {}
set listed 0
for {set row 0} {$row < $rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set log [file join $out tiles tile_${column}_${row}.log]
    set ::env(CPE_MARKERS_TILE) [list $column $row]
    if {[catch {exec timeout 3600 openroad -exit -no_init -threads 4 [info script] > $log 2>@1}]} {
      fail "tile $column $row did not finish, see $log"
    }
    set channel [open $log]
    set text [read $channel]
    close $channel
    if {![regexp {base_markers: tile \d+ \d+ \([^)]*\) \([^)]*\) (\d+) markers} $text line count]} {
      fail "tile $column $row gave no count, see $log"
    }
    puts $line
    set tile_markers [read_markers [file join $out tiles tile_${column}_${row}.rpt]]
    if {[llength $tile_markers] != $count} {
      fail "tile $column $row: [llength $tile_markers] markers in its report, $count in its log"
    }
    incr listed $count

    lassign [tile_box $column $row] x1 y1 x2 y2
    foreach marker $tile_markers {
      regexp {bbox = \((\S+), (\S+)\)} $marker -> x y
      set x [expr {round($x * [$block getDbUnitsPerMicron])}]
      set y [expr {round($y * [$block getDbUnitsPerMicron])}]
      if {$x >= $x1 && $y >= $y1 && ($x < $x2 || $x2 == [$die xMax]) && ($y < $y2 || $y2 == [$die yMax])} {
        lappend markers $marker
      }
    }
  }
}
unset ::env(CPE_MARKERS_TILE)

# Merged report and table
set markers [lsort -unique $markers]
set report [file join $out base_drc.rpt]
set channel [open $report w]
puts -nonewline $channel [join [lmap marker $markers {string cat $marker \n}] ""]
close $channel

set counts {}
foreach marker $markers {
  regexp {^violation type: ([^\n]+)\n.* on Layer (\S+)$} $marker -> type layer
  dict incr counts [list $type $layer]
}
set table [file join $out base_markers.txt]
set channel [open $table w]
foreach key [lsort [dict keys $counts]] {
  lassign $key type layer
  puts $channel [format "%-28s %-4s %7d" $type $layer [dict get $counts $key]]
}
close $channel
puts "base_markers: [llength $markers] markers in [dict size $counts] classes ($listed listed by $columns x $rows tiles with $margin_um um margins), [expr {[clock seconds] - $start}] s"
puts "base_markers: report $report, table $table"
