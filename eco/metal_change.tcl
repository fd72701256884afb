# Metal-only change of the final database, as an edit file describes it

set start [clock seconds]
set platform_dir [file join $::env(FLOW_HOME) platforms asap7]
set step [expr {[info exists ::env(CPE_ECO_STEP)] ? $::env(CPE_ECO_STEP) : "step"}]

proc fail {message} {
  puts "FAIL eco_$::step: $message"
  exit 1
}

if {$step ni {patch route route_pass verify splice}} {
  fail "CPE_ECO_STEP is [expr {[info exists ::env(CPE_ECO_STEP)] ? $::env(CPE_ECO_STEP) : {not set}}], not patch, route or splice"
}

foreach name {CPE_ECO_WORK CPE_ECO_FINAL} {
  if {![info exists ::env($name)]} {
    fail "$name is not set"
  }
}
set work $::env(CPE_ECO_WORK)
set final_dir $::env(CPE_ECO_FINAL)
set reports [file join $final_dir reports]
file mkdir $work $reports
set changed_list [file join $work changed_nets.txt]
set top_layer [expr {[info exists ::env(CPE_ECO_TOP_LAYER)] ? $::env(CPE_ECO_TOP_LAYER) : "M3"}]
if {[info exists ::env(CPE_ECO_THREADS)]} {
  set_thread_count $::env(CPE_ECO_THREADS)
}

# Names are compared with the escapes taken out, since the DEF writer
# escapes more characters than the database holds, and an edit file may give
# a name with or without them.
proc plain {name} {
  return [string map {\\ ""} $name]
}

proc write_list {file values} {
  set channel [open $file w]
  puts $channel [join $values \n]
  close $channel
}

proc read_list {file} {
  if {![file readable $file]} {
    fail "cannot read $file"
  }
  set channel [open $file]
  set values [split [string trim [read $channel]] \n]
  close $channel
  return [lsearch -all -inline -not $values {}]
}

proc step_done {} {
  set channel [open /proc/self/status]
  set status [read $channel]
  close $channel
  if {![regexp {VmHWM:\s+(\d+) kB} $status -> peak]} {
    fail "no peak memory in /proc/self/status"
  }
  puts [format "eco_%s: done in %d s, peak memory %.2f GB" $::step \
    [expr {[clock seconds] - $::start}] [expr {$peak / 1048576.0}]]
}

# Net statements of a DEF as OpenROAD writes it, one line per path, keyed by
# the plain name. With a dict of wanted names only those are kept.
proc def_nets {file {wanted {}}} {
  if {![file readable $file]} {
    fail "cannot read $file"
  }
  set statements {}
  set channel [open $file]
  set inside 0
  set found 0
  set name ""
  while {[gets $channel line] >= 0} {
    if {!$inside} {
      set inside [regexp {^NETS \d+ ;} $line]
      set found [expr {$found || $inside}]
      continue
    }
    if {[string match "END NETS*" $line]} {
      set inside 0
      break
    }
    if {[regexp {^\s*- (\S+)} $line -> written]} {
      set name [plain $written]
      if {[dict size $wanted] && ![dict exists $wanted $name]} {
        set name ""
        continue
      }
      dict set statements $name [list $line]
    } elseif {$name ne ""} {
      dict lappend statements $name $line
    }
  }
  close $channel
  if {!$found || $inside} {
    fail "no complete NETS section in $file"
  }
  return $statements
}

# Layer boxes of a via, relative to its origin
proc via_boxes {name} {
  global via_cache
  if {[info exists via_cache($name)]} {
    return $via_cache($name)
  }
  set via [[ord::get_db_tech] findVia $name]
  if {$via eq "NULL"} {
    set via [[ord::get_db_block] findVia $name]
  }
  if {$via eq "NULL"} {
    return {}
  }
  set boxes {}
  foreach box [$via getBoxes] {
    lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set via_cache($name) $boxes
  return $boxes
}

# Shapes of a net's DEF route: {W layer from to} for a wire, {V via x y} for
# a via and {R layer x1 y1 x2 y2} for a patch
proc route_elements {net lines} {
  set text [join $lines " "]
  if {![regexp {\+ (?:ROUTED|FIXED) (.*)$} $text -> routing]} {
    return {}
  }
  set tokens [regexp -all -inline {\S+} $routing]
  set layer [lindex $tokens 0]
  set last {}
  set elements {}
  for {set index 1} {$index < [llength $tokens]} {incr index} {
    set token [lindex $tokens $index]
    switch -- $token {
      NEW {
        incr index
        set layer [lindex $tokens $index]
        set last {}
      }
      ( {
        set close [lsearch -start $index $tokens )]
        lassign [lrange $tokens [expr {$index + 1}] [expr {$close - 1}]] x y extension
        if {$x eq "*"} {
          set x [lindex $last 0]
        }
        if {$y eq "*"} {
          set y [lindex $last 1]
        }
        set point [list $x $y]
        if {$extension ne ""} {
          lappend point $extension
        }
        if {[llength $last]} {
          lappend elements [list W $layer $last $point]
        }
        set last $point
        set index $close
      }
      RECT {
        lassign [lrange $tokens [expr {$index + 2}] [expr {$index + 5}]] dx1 dy1 dx2 dy2
        lassign $last x y
        lappend elements [list R $layer [expr {$x + $dx1}] [expr {$y + $dy1}] [expr {$x + $dx2}] [expr {$y + $dy2}]]
        incr index 6
      }
      ; {
        break
      }
      default {
        if {![llength [via_boxes $token]]} {
          fail "unknown via $token in the route of $net"
        }
        lassign $last x y
        lappend elements [list V $token $x $y]
        # A path that goes on after a via goes on in the via's other metal.
        set next $layer
        foreach box [via_boxes $token] {
          set name [lindex $box 0]
          if {[string match M* $name] && $name ne $layer} {
            set next $name
          }
        }
        set layer $next
      }
    }
  }
  return $elements
}

# Layers an element touches, as sign-off's frozen check counts them: a via
# touches its cut and both of its metals.
proc element_layers {element} {
  if {[lindex $element 0] eq "V"} {
    return [lsort -unique [lmap box [via_boxes [lindex $element 1]] {lindex $box 0}]]
  }
  return [list [lindex $element 1]]
}

# Absolute boxes of an element on each layer it touches
proc element_boxes {element} {
  lassign $element kind
  if {$kind eq "V"} {
    lassign $element kind via x y
    return [lmap box [via_boxes $via] {
      lassign $box layer x1 y1 x2 y2
      list $layer [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]
    }]
  }
  if {$kind eq "R"} {
    return [list [lrange $element 1 end]]
  }
  lassign $element kind layer from to
  set half [expr {[[[ord::get_db_tech] findLayer $layer] getWidth] / 2}]
  lassign $from x1 y1
  lassign $to x2 y2
  return [list [list $layer [expr {min($x1, $x2) - $half}] [expr {min($y1, $y2) - $half}] \
                            [expr {max($x1, $x2) + $half}] [expr {max($y1, $y2) + $half}]]]
}

# A regular wire from elements, in the scratch session only
proc encode_elements {net elements type} {
  set tech [ord::get_db_tech]
  set wire [odb::dbWire_create $net]
  set encoder [odb::new_dbWireEncoder]
  $encoder begin $wire
  foreach element $elements {
    switch -- [lindex $element 0] {
      W {
        lassign $element kind layer from to
        $encoder newPath [$tech findLayer $layer] $type
        $encoder addPoint {*}$from
        $encoder addPoint {*}$to
      }
      V {
        lassign $element kind name x y
        set via [$tech findVia $name]
        if {$via eq "NULL"} {
          set via [[ord::get_db_block] findVia $name]
          $encoder newPath [$via getBottomLayer] $type
          $encoder addPoint $x $y
          $encoder addVia $via
        } else {
          $encoder newPath [$via getBottomLayer] $type
          $encoder addPoint $x $y
          $encoder addTechVia $via
        }
      }
      R {
        lassign $element kind layer x1 y1 x2 y2
        set x [expr {($x1 + $x2) / 2}]
        set y [expr {($y1 + $y2) / 2}]
        $encoder newPath [$tech findLayer $layer] $type
        $encoder addPoint $x $y
        $encoder addRect [expr {$x1 - $x}] [expr {$y1 - $y}] [expr {$x2 - $x}] [expr {$y2 - $y}]
      }
    }
  }
  $encoder end
  odb::delete_dbWireEncoder $encoder
}

proc element_points {element} {
  switch -- [lindex $element 0] {
    W {
      return [list [lrange [lindex $element 2] 0 1] [lrange [lindex $element 3] 0 1]]
    }
    V {
      return [list [lrange $element 2 3]]
    }
    R {
      return [list [lrange $element 2 3] [lrange $element 4 5]]
    }
  }
}

# Bounding box of a net's cells and ports and of a list of points
proc net_extent {net points} {
  set boxes {}
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  foreach point $points {
    lassign $point x y
    lappend boxes [list $x $y $x $y]
  }
  return $boxes
}

proc bounding_box {boxes margin} {
  return [list \
    [expr {[tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 0}]] - $margin}] \
    [expr {[tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 1}]] - $margin}] \
    [expr {[tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 2}]] + $margin}] \
    [expr {[tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 3}]] + $margin}]]
}

proc overlap {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  return [expr {$ax1 <= $bx2 && $bx1 <= $ax2 && $ay1 <= $by2 && $by1 <= $ay2}]
}

proc inside {inner outer} {
  lassign $inner ix1 iy1 ix2 iy2
  lassign $outer ox1 oy1 ox2 oy2
  return [expr {$ix1 >= $ox1 && $iy1 >= $oy1 && $ix2 <= $ox2 && $iy2 <= $oy2}]
}

# Overlapping windows are merged until none overlap, so that the checker
# runs once on each group of nearby nets.
proc merge_windows {windows} {
  set merged 1
  while {$merged} {
    set merged 0
    set result {}
    foreach window $windows {
      set placed 0
      for {set index 0} {$index < [llength $result]} {incr index} {
        if {[overlap $window [lindex $result $index]]} {
          lset result $index [bounding_box [list $window [lindex $result $index]] 0]
          set placed 1
          set merged 1
          break
        }
      }
      if {!$placed} {
        lappend result $window
      }
    }
    set windows $result
  }
  return $windows
}

# Router's checker on each window, markers as strings of type, sources,
# box and layer
proc check_windows {windows name} {
  global reports
  set markers {}
  set index 0
  foreach window $windows {
    set report [file join $reports eco_${name}_drc_$index.rpt]
    file delete $report
    drt::check_drc -box $window -output_file $report -marker_name ${name}_$index
    set category [[ord::get_db_block] findMarkerCategory ${name}_$index]
    set count [expr {$category eq "NULL" ? 0 : [$category getMarkerCount]}]
    if {![file exists $report]} {
      fail "the checker wrote no report $report"
    }
    set channel [open $report]
    set text [read $channel]
    close $channel
    set found [regexp -all -inline \
      {violation type: ([^\n]+)\n\s*srcs: ([^\n]*)\n\s*bbox = ([^\n]+) on Layer (\S+)} $text]
    if {[llength $found] / 5 != $count} {
      fail "read [expr {[llength $found] / 5}] of $count checker markers from $report"
    }
    foreach {all type sources box layer} $found {
      dict set markers [list $type $sources $box $layer] 1
    }
    incr index
  }
  return [dict keys $markers]
}

proc format_box {box} {
  return [join [lmap value $box {format %.3f [expr {$value / 1000.0}]}] " "]
}

if {$step eq "patch"} {
  foreach name {CPE_ECO_BASE CPE_ECO_EDITS} {
    if {![info exists ::env($name)]} {
      fail "$name is not set"
    }
  }
  set edits $::env(CPE_ECO_EDITS)
  if {![file readable $edits]} {
    fail "cannot read the edit file $edits"
  }
  set base_dir $::env(CPE_ECO_BASE)
  foreach kind {odb def} {
    if {![file readable [file join $base_dir final.$kind]]} {
      fail "cannot read [file join $base_dir final.$kind]"
    }
  }
  read_db [file join $base_dir final.odb]
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]

  set inst_index {}
  foreach inst [$block getInsts] {
    dict lappend inst_index [plain [$inst getName]] $inst
  }
  set net_index {}
  foreach net [$block getNets] {
    dict lappend net_index [plain [$net getName]] $net
  }

  proc cell_places {} {
    set places {}
    foreach inst [[ord::get_db_block] getInsts] {
      lappend places [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] \
        [$inst getOrient] [$inst getPlacementStatus]]
    }
    return $places
  }
  set places [cell_places]

  proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
      lappend pins "PIN [$bterm getName]"
    }
    return [lsort $pins]
  }

  proc pin_name {term} {
    if {[string match *dbBTerm* $term]} {
      return "PIN [$term getName]"
    }
    return "[[$term getInst] getName]/[[$term getMTerm] getName]"
  }

  proc net_drivers {net} {
    set drivers {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend drivers $iterm
      }
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        lappend drivers $bterm
      }
    }
    return $drivers
  }

  proc find_inst {command name} {
    set key [plain $name]
    if {![dict exists $::inst_index $key]} {
      fail "$command: no instance $name"
    }
    if {[llength [dict get $::inst_index $key]] > 1} {
      fail "$command: more than one instance reads $name"
    }
    return [lindex [dict get $::inst_index $key] 0]
  }

  proc find_pin {command inst_name pin_name} {
    set inst [find_inst $command $inst_name]
    set iterm [$inst findITerm $pin_name]
    if {$iterm eq "NULL"} {
      fail "$command: [[$inst getMaster] getName] $inst_name has no pin $pin_name"
    }
    if {[$iterm getSigType] in {POWER GROUND}} {
      fail "$command: $inst_name/$pin_name is a supply pin"
    }
    return $iterm
  }

  # A net named by an edit, or in the first pass the name of a net that the
  # edit file creates
  proc find_net {command name} {
    set key [plain $name]
    if {!$::applying && $key in $::planned_nets} {
      return $key
    }
    if {![dict exists $::net_index $key]} {
      fail "$command: no net $name"
    }
    if {[llength [dict get $::net_index $key]] > 1} {
      fail "$command: more than one net reads $name"
    }
    return [lindex [dict get $::net_index $key] 0]
  }

  # Cells that each net named in the first pass will connect
  proc note_edit {iterm net} {
    set inst [$iterm getInst]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
      dict lappend ::edit_cells [plain [$old getName]] $inst
      dict set ::referenced [plain [$old getName]] $old
    }
    if {$net ne ""} {
      set key [expr {$net in $::planned_nets ? $net : [plain [$net getName]]}]
      dict lappend ::edit_cells $key $inst
      if {$net ni $::planned_nets} {
        dict set ::referenced $key $net
      }
    }
  }

  # A pin that leaves a tie net or was open before is a spare's.
  proc tie_net {net} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} {
        return 1
      }
    }
    return 0
  }

  proc touch {net} {
    set name [plain [$net getName]]
    if {![dict exists $::base_pins $name] && ![dict exists $::new_nets $name]} {
      dict set ::base_pins $name [net_pins $net]
      dict set ::base_drivers $name [lmap driver [net_drivers $net] {pin_name $driver}]
    }
    dict set ::touched $name $net
  }

  # The spares stage makes spares, ties and their nets dont_touch, which odb
  # enforces on connections, so the marks are lifted for each edit and put
  # back.
  proc rewire {iterm old net} {
    set objects [list [$iterm getInst]]
    foreach object [list $old $net] {
      if {$object ne "NULL"} {
        lappend objects $object
      }
    }
    set marks [lmap object $objects {$object isDoNotTouch}]
    foreach object $objects {
      $object setDoNotTouch 0
    }
    if {$old ne "NULL"} {
      $iterm disconnect
    }
    if {$net ne "NULL"} {
      $iterm connect $net
    }
    foreach object $objects mark $marks {
      $object setDoNotTouch $mark
    }
  }

  # Edit commands
  # The edit file is read twice. The first pass only resolves its names and
  # notes the nets and cells it touches, so that the base's checker markers
  # are listed around them before anything changes. The second applies it.
  proc new_net {name} {
    set key [plain $name]
    if {[dict exists $::net_index $key]} {
      fail "new_net: a net $name exists already"
    }
    if {!$::applying} {
      if {$key in $::planned_nets} {
        fail "new_net: $name is created twice"
      }
      lappend ::planned_nets $key
      return
    }
    # Flattened names hold their brackets escaped, as the netlist writer
    # needs them.
    set net [odb::dbNet_create $::block [string map {\[ \\\[ \] \\\]} $key]]
    if {$net eq "NULL"} {
      fail "new_net: cannot create $name"
    }
    $net setSigType SIGNAL
    dict set ::net_index $key [list $net]
    dict set ::new_nets $key $net
    lappend ::edit_log "new_net $name"
  }

  proc move_pin {inst_name pin_name net_name} {
    set iterm [find_pin move_pin $inst_name $pin_name]
    set net [find_net move_pin $net_name]
    if {!$::applying} {
      note_edit $iterm $net
      return
    }
    set old [$iterm getNet]
    if {$old eq $net} {
      fail "move_pin: $inst_name/$pin_name is on $net_name already"
    }
    set cell [[$iterm getInst] getName]
    if {($old eq "NULL" || [tie_net $old]) && ![string match spare_g* $cell] \
          && ![string match spare_revision_tie_* $cell]} {
      fail "move_pin: $inst_name is not a spare, but its pin $pin_name is [expr {$old eq "NULL" ? "open" : "tied"}]"
    }
    if {$old ne "NULL"} {
      touch $old
    }
    touch $net
    rewire $iterm $old $net
    lappend ::edit_log "move_pin $inst_name/$pin_name from [expr {$old eq "NULL" ? "open" : [$old getName]}] to [$net getName]"
  }

  proc open_pin {inst_name pin_name} {
    set iterm [find_pin open_pin $inst_name $pin_name]
    if {!$::applying} {
      note_edit $iterm ""
      return
    }
    set old [$iterm getNet]
    if {$old eq "NULL"} {
      fail "open_pin: $inst_name/$pin_name is open already"
    }
    if {[$iterm isInputSignal]} {
      fail "open_pin: $inst_name/$pin_name is an input and would float"
    }
    touch $old
    rewire $iterm $old NULL
    lappend ::edit_log "open_pin $inst_name/$pin_name from [$old getName]"
  }

  # First pass
  set applying 0
  set planned_nets {}
  set edit_cells {}
  set referenced {}
  if {[catch {source $edits} message]} {
    fail "the edit file $edits stops: $message"
  }
  if {![dict size $edit_cells]} {
    fail "the edit file $edits changes nothing"
  }

  # Base routes of the nets the edits touch
  set base_routes [def_nets [file join $base_dir final.def] $referenced]
  set base_elements {}
  dict for {name net} $referenced {
    set elements {}
    if {[dict exists $base_routes $name]} {
      set elements [route_elements $name [dict get $base_routes $name]]
    }
    if {[$net getWire] ne "NULL" && ![llength $elements]} {
      fail "the base DEF gives no route for $name, which the database has routed"
    }
    dict set base_elements $name $elements
  }

  # Markers of the base
  # The router's checker finds markers on the base itself (end-of-line
  # keep-out and spacing at ends of wires that the router's patches once
  # covered). They are listed here on windows 10 um around each touched
  # net's cells and old route, so that the splice step, which checks 2 um
  # around the new routes, fails only on new ones. The wide margin leaves
  # room for the detours of routes that avoid their neighbours.
  set base_windows {}
  foreach name [lsort -unique [concat [dict keys $edit_cells] [dict keys $referenced]]] {
    set boxes {}
    if {[dict exists $edit_cells $name]} {
      foreach inst [dict get $edit_cells $name] {
        set box [$inst getBBox]
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    if {[dict exists $referenced $name]} {
      set points {}
      foreach element [dict get $base_elements $name] {
        lappend points {*}[element_points $element]
      }
      lappend boxes {*}[net_extent [dict get $referenced $name] $points]
    }
    dict set base_windows $name [bounding_box $boxes [expr {10 * $dbu}]]
  }
  set windows [merge_windows [dict values $base_windows]]
  set base_markers [check_windows $windows base]
  puts "eco_patch: [llength $base_markers] checker markers on the base in [llength $windows] windows"

  # Second pass
  set applying 1
  set base_pins {}
  set base_drivers {}
  set new_nets {}
  set touched {}
  set edit_log {}
  if {[catch {source $edits} message]} {
    fail "the edit file $edits stops: $message"
  }
  foreach line $edit_log {
    puts "eco_patch: $line"
  }

  # No cell added, removed, moved or resized
  set after [cell_places]
  if {$after ne $places} {
    if {[llength $after] != [llength $places]} {
      fail "the edits changed the cell count from [llength $places] to [llength $after]"
    }
    foreach before $places now $after {
      if {$before ne $now} {
        fail "the edits changed a cell: $before became $now"
      }
    }
  }

  # Changed nets
  # Every existing net that gains or loses a pin is changed and loses its
  # whole route, and so is every new net.
  set changed {}
  set existing {}
  dict for {name net} $touched {
    if {[dict exists $new_nets $name]} {
      lappend changed $net
    } elseif {[net_pins $net] ne [dict get $base_pins $name]} {
      lappend changed $net
      lappend existing $net
    }
  }

  foreach net $changed {
    set drivers [net_drivers $net]
    set loads [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - [llength $drivers]}]
    if {![llength $drivers] && !$loads} {
      fail "[$net getName] connects nothing"
    }
    if {[llength $drivers] > 1} {
      fail "[$net getName] has [llength $drivers] drivers: [join [lmap driver $drivers {pin_name $driver}] {, }]"
    }
    if {![llength $drivers]} {
      fail "[$net getName] has $loads loads and no driver"
    }
    # A net that a kept spare drives is dont_touch, as the spares stage
    # leaves the nets of its ties.
    set driver [lindex $drivers 0]
    if {[string match *dbITerm* $driver] && [[$driver getInst] isDoNotTouch]} {
      $net setDoNotTouch 1
    }
  }

  # Routes of the existing changed nets go, since they end on the old pins.
  set removed {}
  foreach net $existing {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    $net clearGuides
    foreach element [dict get $base_elements [plain [$net getName]]] {
      foreach layer [element_layers $element] {
        lappend removed [list $layer {*}$element]
      }
    }
  }

  # Net report
  proc route_summary {elements} {
    set lengths {}
    set vias {}
    set patches 0
    foreach element $elements {
      switch -- [lindex $element 0] {
        W {
          lassign $element kind layer from to
          dict incr lengths $layer [expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}]
        }
        V {
          foreach layer [element_layers $element] {
            if {[string match V* $layer]} {
              dict incr vias $layer
            }
          }
        }
        R {
          incr patches
        }
      }
    }
    set parts {}
    foreach layer [lsort -dictionary [dict keys $lengths]] {
      lappend parts [format "%s %.2f um" $layer [expr {[dict get $lengths $layer] / 1000.0}]]
    }
    foreach layer [lsort -dictionary [dict keys $vias]] {
      lappend parts "$layer [dict get $vias $layer]"
    }
    if {$patches} {
      lappend parts "patches $patches"
    }
    return [expr {[llength $parts] ? [join $parts ", "] : "none"}]
  }

  set report [file join $reports changed_nets.txt]
  set channel [open $report w]
  puts $channel "Changed nets of [file tail $edits] on [file join $base_dir final.odb]"
  puts $channel ""
  puts $channel [format "%-44s %-7s %-9s %s" Net Kind Pins "Base route, removed"]
  set high {}
  foreach net $changed {
    set name [plain [$net getName]]
    if {[dict exists $new_nets $name]} {
      puts $channel [format "%-44s %-7s %-9s %s" [$net getName] new "0 to [llength [net_pins $net]]" -]
      continue
    }
    set before [dict get $base_pins $name]
    set now [net_pins $net]
    set drivers [lmap driver [net_drivers $net] {pin_name $driver}]
    set lost 0
    foreach pin $before {
      if {$pin ni $now} {
        incr lost
      }
    }
    if {[tie_net $net]} {
      set kind tie
    } elseif {$drivers ne [dict get $base_drivers $name]} {
      set kind cut
    } elseif {!$lost} {
      set kind tapped
    } else {
      set kind rewired
    }
    set elements [dict get $base_elements $name]
    puts $channel [format "%-44s %-7s %-9s %s" [$net getName] $kind "[llength $before] to [llength $now]" [route_summary $elements]]
    set metals {}
    foreach element $elements {
      if {[lindex $element 0] eq "W"} {
        lappend metals [lindex $element 1]
      }
    }
    set top [lindex [lsort -dictionary $metals] end]
    if {$top ne "" && [string compare -length 1 $top M] == 0 \
          && [string range $top 1 end] > [string range $top_layer 1 end]} {
      lappend high "[$net getName] ($top)"
    }
  }
  set removed_layers [lsort -dictionary -unique [lmap element $removed {lindex $element 0}]]
  puts $channel ""
  puts $channel "[llength $changed] changed nets, [llength $existing] of them existing and [expr {[llength $changed] - [llength $existing]}] new."
  puts $channel "The removed routes touch [expr {[llength $removed_layers] ? [join $removed_layers { }] : {no layer}}]."
  if {[llength $high]} {
    puts $channel "Base routes above $top_layer: [join $high {, }]."
  } else {
    puts $channel "Every base route stays at or below $top_layer."
  }
  close $channel
  puts "eco_patch: [llength $changed] changed nets ([llength $existing] existing), removed routes on [join $removed_layers { }], see $report"
  if {[llength $high]} {
    puts "eco_patch: base routes above $top_layer on [join $high {, }]"
  }

  # Work files for the later steps
  write_list $changed_list [lmap net $changed {$net getName}]
  write_list [file join $work removed_shapes.txt] $removed
  write_list [file join $work base_windows.txt] [lmap {name window} $base_windows {list $name {*}$window}]
  write_list [file join $work base_markers.txt] $base_markers
  write_db [file join $work patched.odb]
  write_def [file join $work patched.def]
  step_done
  exit
}

# Another step of this script in a session of its own, with its output in
# this step's log, and its exit status returned
proc run_step {name} {
  global script_file work
  set ::env(CPE_ECO_STEP) $name
  set log [file join $work $name.log]
  set command [list openroad -exit -no_init -threads [thread_count] $script_file]
  set status 0
  if {[catch {exec {*}$command > $log 2>@1} message options]} {
    set code [dict get $options -errorcode]
    if {[lindex $code 0] eq "CHILDSTATUS"} {
      set status [lindex $code 2]
    } else {
      set status -1
    }
  }
  set ::env(CPE_ECO_STEP) $::step
  if {![file readable $log]} {
    fail "the $name pass wrote no log: $message"
  }
  set channel [open $log]
  set output [read $channel]
  close $channel
  # Line by line, since one large write to the session's output comes out
  # with pieces repeated.
  foreach line [split [string trimright $output \n] \n] {
    puts $line
  }
  if {$status == -1} {
    puts "$name pass ended by [join [lrange $code 0 2] { }]"
  }
  if {[regexp {done in \d+ s, peak memory ([0-9.]+) GB} $output -> peak]} {
    set ::child_peak [expr {max($::child_peak, $peak)}]
  }
  return $status
}

if {$step eq "route"} {
  # Routing and its check
  # The router's own checks can pass a route that the full checker marks on
  # the spliced database, so each pass is spliced and checked in a session of
  # its own. A pass that leaves new markers is routed again with a small
  # routing blockage over each of them.
  set script_file [file normalize [info script]]
  if {[auto_execok openroad] eq ""} {
    fail "no openroad on the PATH"
  }
  set attempts [expr {[info exists ::env(CPE_ECO_ATTEMPTS)] ? $::env(CPE_ECO_ATTEMPTS) : 3}]
  set blockages [file join $work route_blockages.txt]
  set routed_def [file join $work routed_scratch.def]
  set child_peak 0
  set blocked {}
  write_list $blockages {}
  for {set attempt 1} {$attempt <= $attempts} {incr attempt} {
    file delete $routed_def
    if {[run_step route_pass]} {
      fail "routing pass $attempt failed"
    }
    set status [run_step verify]
    if {$status == 0} {
      puts "eco_route: pass $attempt leaves no new checker marker"
      puts [format "eco_route: done in %d s, peak memory %.2f GB in the passes" \
        [expr {[clock seconds] - $start}] $child_peak]
      exit
    }
    if {$status != 2} {
      file delete $routed_def
      fail "the check of routing pass $attempt failed"
    }
    set markers [read_list [file join $work new_markers.txt]]
    foreach marker $markers {
      if {![regexp {^\((-?[0-9.]+), (-?[0-9.]+)\) - \((-?[0-9.]+), (-?[0-9.]+)\)$} [lindex $marker 2] -> x1 y1 x2 y2]} {
        file delete $routed_def
        fail "cannot read the box of marker $marker"
      }
      # Marker boxes are in microns, and the kit has 1000 database units
      # to the micron.
      set layer [lindex $marker 3]
      set box [lmap value [list $x1 $y1 $x2 $y2] {expr {round($value * 1000)}}]
      lappend blocked [list $layer {*}$box]
    }
    write_list $blockages [lsort -unique $blocked]
    puts "eco_route: pass $attempt leaves [llength $markers] new checker markers"
  }
  file delete $routed_def
  fail "new checker markers remain after $attempts routing passes, see [file join $reports eco_verify_drc_0.rpt]"
}

if {$step eq "route_pass"} {
  # Scratch session from the DEF
  # Every net but the changed ones becomes special, with its wires, vias and
  # patches as special wires, so that the router sees them as fixed metal
  # and moves none of them. From the .odb this crashes the router, and
  # routing the changed nets beside kept regular wires shorts nearly every
  # kept net (runs/eco_incremental.rst).
  if {[info exists ::env(CPE_ECO_LEFS)]} {
    set lefs $::env(CPE_ECO_LEFS)
  } else {
    set vt_tags [expr {[info exists ::env(CPE_VT)] ? $::env(CPE_VT) : {L R}}]
    set lefs [list [file join $platform_dir lef asap7_tech_1x_201209.lef]]
    foreach tag $vt_tags {
      lappend lefs [file join $platform_dir lef asap7sc7p5t_28_${tag}_1x_220121a.lef]
    }
    foreach macro {fakeram_256x64 fakeregfile_32x46} {
      lappend lefs [file join $platform_dir lef $macro.lef]
    }
  }
  foreach lef $lefs {
    if {![file readable $lef]} {
      fail "cannot read $lef"
    }
    read_lef $lef
  }
  set patched_def [file join $work patched.def]
  if {![file readable $patched_def]} {
    fail "cannot read $patched_def"
  }
  read_def $patched_def
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set changed {}
  foreach name [read_list $changed_list] {
    dict set changed [plain $name] 1
  }

  # Signals stay below the reserved M7 bands' layer unless the change needs
  # M7, where the bands are routing blockages, and never reach M8 or M9,
  # which the SoC's grid owns.
  if {![regexp {^M([2-7])$} $top_layer]} {
    fail "top layer $top_layer is not one of M2 to M7"
  }

  # The router's patches are rectangles that only the DEF shows in full.
  set statements [def_nets $patched_def]
  set patches {}
  dict for {name lines} $statements {
    if {[dict exists $changed $name]} continue
    foreach line $lines {
      if {![string match "* RECT *" $line]} continue
      if {![regexp {(?:NEW|ROUTED|FIXED) (\S+) \( (-?\d+) (-?\d+) \) RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)} $line \
              -> layer x y dx1 dy1 dx2 dy2]} {
        fail "cannot read the patch in: $line"
      }
      dict lappend patches $name [list $layer [expr {$x + $dx1}] [expr {$y + $dy1}] [expr {$x + $dx2}] [expr {$y + $dy2}]]
    }
  }

  set held 0
  set shapes 0
  set found {}
  set path [odb::new_dbWirePath]
  set path_shape [odb::new_dbWirePathShape]
  set paths [odb::new_dbWirePathItr]
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [plain [$net getName]]
    if {[dict exists $changed $name]} {
      dict set found $name $net
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      set special [odb::dbSWire_create $net ROUTED]
      $paths begin $wire
      while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $path_shape]} {
          set shape [$path_shape cget -shape]
          if {[$shape isVia]} {
            lassign [$shape getViaXY] x y
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
              set via [$shape getVia]
            }
            odb::dbSBox_create $special $via $x $y NONE
          } else {
            odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
          }
          incr shapes
        }
      }
      if {[dict exists $patches $name]} {
        foreach patch [dict get $patches $name] {
          lassign $patch layer x1 y1 x2 y2
          odb::dbSBox_create $special [$tech findLayer $layer] $x1 $y1 $x2 $y2 NONE
          incr shapes
        }
      }
      odb::dbWire_destroy $wire
    }
    $net setSpecial
    incr held
  }
  if {[dict size $found] != [dict size $changed]} {
    fail "found [dict size $found] of the [dict size $changed] changed nets in $patched_def"
  }
  dict for {name net} $found {
    if {[$net getWire] ne "NULL"} {
      fail "changed net [$net getName] is routed already in $patched_def"
    }
  }
  puts "eco_route: $held nets held as special wiring, $shapes shapes, [dict size $changed] nets to route on M1 to $top_layer"

  # Blockages over the markers of an earlier pass
  set blocked 0
  foreach line [read_list [file join $work route_blockages.txt]] {
    lassign $line layer x1 y1 x2 y2
    set bloat 5
    odb::dbObstruction_create $block [$tech findLayer $layer] \
      [expr {$x1 - $bloat}] [expr {$y1 - $bloat}] [expr {$x2 + $bloat}] [expr {$y2 + $bloat}]
    incr blocked
  }
  if {$blocked} {
    puts "eco_route: $blocked routing blockages over earlier markers"
  }

  set_routing_layers -signal M2-$top_layer
  global_route -verbose

  # Neighbours as fixed regular wiring
  # The router holds special wiring to spacing and shorts only, so corner
  # spacing between a new route and a special neighbour goes unseen until
  # the splice (six markers on a test change of eleven nets). Every held net
  # with a shape within a routing cell of a changed net's guides therefore
  # becomes a regular net again, with fixed wiring that the router keeps and
  # checks in full. Only its shapes near the guides are kept, and its pins
  # are disconnected in this session, since the router's pin access on the
  # whole of these nets cost ten minutes more on that change. A net with a
  # port stays special, as the router fails on a port above the top layer
  # whose net has routes.
  set grid [$block getGCellGrid]
  if {$grid eq "NULL" || [llength [$grid getGridX]] < 2} {
    fail "no routing cell grid in $patched_def"
  }
  set gcell [expr {[lindex [$grid getGridX] 1] - [lindex [$grid getGridX] 0]}]
  set cells {}
  dict for {name net} $found {
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      for {set gx [expr {([$box xMin] - $gcell) / $gcell}]} {$gx <= ([$box xMax] + $gcell) / $gcell} {incr gx} {
        for {set gy [expr {([$box yMin] - $gcell) / $gcell}]} {$gy <= ([$box yMax] + $gcell) / $gcell} {incr gy} {
          dict set cells "$gx $gy" 1
        }
      }
    }
  }
  proc near_guides {box} {
    lassign $box layer x1 y1 x2 y2
    for {set gx [expr {$x1 / $::gcell}]} {$gx <= $x2 / $::gcell} {incr gx} {
      for {set gy [expr {$y1 / $::gcell}]} {$gy <= $y2 / $::gcell} {incr gy} {
        if {[dict exists $::cells "$gx $gy"]} {
          return 1
        }
      }
    }
    return 0
  }
  set neighbours 0
  foreach net [$block getNets] {
    if {![$net isSpecial] || [$net getSigType] in {POWER GROUND} || [llength [$net getBTerms]]} continue
    set name [plain [$net getName]]
    if {![dict exists $statements $name]} continue
    set near 0
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[near_guides [list - [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]} {
          set near 1
          break
        }
      }
    }
    if {!$near} continue
    set kept {}
    foreach element [route_elements $name [dict get $statements $name]] {
      foreach box [element_boxes $element] {
        if {[near_guides $box]} {
          lappend kept $element
          break
        }
      }
    }
    foreach swire [$net getSWires] {
      odb::dbSWire_destroy $swire
    }
    $net clearSpecial
    foreach iterm [$net getITerms] {
      $iterm disconnect
    }
    encode_elements $net $kept FIXED
    incr neighbours
  }
  puts "eco_route: $neighbours neighbours near [dict size $cells] routing cells kept as fixed regular wiring"

  set detailed_options {}
  if {[info exists ::env(CPE_ECO_SEED)]} {
    lappend detailed_options -or_seed $::env(CPE_ECO_SEED)
  }
  detailed_route \
    -output_drc [file join $reports eco_route_drc.rpt] \
    -verbose 1 {*}$detailed_options
  set violations [drt::detailed_route_num_drvs]
  puts "eco_route: $violations router violations"
  if {$violations > 0} {
    fail "$violations router violations remain, see [file join $reports eco_route_drc.rpt]"
  }

  # Every changed net with two pins or more has a route now.
  dict for {name net} $found {
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2 && [$net getWire] eq "NULL"} {
      fail "the router left [$net getName] unrouted"
    }
  }

  # The kit's LEF has no antenna rules, so this finds nothing on the kit,
  # but it holds the change to a rule once a deck brings one.
  set antenna_report [file join $reports eco_antennas.txt]
  file delete $antenna_report
  check_antennas -report_file $antenna_report
  set antenna_violations [ant::antenna_violation_count]
  if {![string is integer -strict $antenna_violations]} {
    fail "the antenna checker gave no count"
  }
  puts "eco_route: $antenna_violations antenna violations on the changed nets"
  if {$antenna_violations > 0} {
    fail "$antenna_violations antenna violations, see $antenna_report"
  }

  write_def [file join $work routed_scratch.def]
  step_done
  exit
}

# The verify step is the splice step without its outputs. It runs inside
# the route step, on each routing pass.
if {$step in {splice verify}} {
  set patched_odb [file join $work patched.odb]
  if {![file readable $patched_odb]} {
    fail "cannot read $patched_odb"
  }
  read_db $patched_odb
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set dbu [$block getDbUnitsPerMicron]
  set changed {}
  foreach name [read_list $changed_list] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      fail "changed net $name is not in $patched_odb"
    }
    dict set changed [plain $name] $net
  }
  set routed [def_nets [file join $work routed_scratch.def] $changed]

  # Each changed net's route, path by path as the DEF gives it
  set added {}
  set routes {}
  dict for {name net} $changed {
    set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
    if {![dict exists $routed $name]} {
      fail "[$net getName] is not in the scratch DEF"
    }
    set lines [dict get $routed $name]
    set text [join [lrange $lines 1 end] " "]
    if {![regexp {\+ (ROUTED|FIXED) } $text]} {
      if {$pins >= 2} {
        fail "the scratch DEF has no route for [$net getName]"
      }
      dict set routes $name {}
      continue
    }
    set elements [route_elements [$net getName] $lines]
    dict set routes $name $elements
    foreach element $elements {
      foreach layer [element_layers $element] {
        lappend added [list $layer {*}$element]
      }
    }
    set wire [odb::dbWire_create $net]
    set encoder [odb::new_dbWireEncoder]
    $encoder begin $wire
    set tokens [regexp -all -inline {\S+} [regsub {^.*?\+ (ROUTED|FIXED) } $text {\1 }]]
    set x ""
    set y ""
    for {set index 0} {$index < [llength $tokens]} {incr index} {
      set token [lindex $tokens $index]
      switch -- $token {
        ROUTED - FIXED - NEW {
          if {$token ne "NEW"} {
            set type $token
          }
          incr index
          $encoder newPath [$tech findLayer [lindex $tokens $index]] $type
        }
        ( {
          set close [lsearch -start $index $tokens )]
          set values [lrange $tokens [expr {$index + 1}] [expr {$close - 1}]]
          if {[lindex $values 0] ne "*"} {
            set x [lindex $values 0]
          }
          if {[lindex $values 1] ne "*"} {
            set y [lindex $values 1]
          }
          if {[llength $values] == 3} {
            $encoder addPoint $x $y [lindex $values 2]
          } else {
            $encoder addPoint $x $y
          }
          set index $close
        }
        RECT {
          lassign [lrange $tokens [expr {$index + 2}] [expr {$index + 5}]] dx1 dy1 dx2 dy2
          $encoder addRect $dx1 $dy1 $dx2 $dy2
          incr index 6
        }
        ; {
          break
        }
        default {
          if {[set via [$tech findVia $token]] ne "NULL"} {
            $encoder addTechVia $via
          } elseif {[set via [$block findVia $token]] ne "NULL"} {
            $encoder addVia $via
          } else {
            fail "cannot read the route of [$net getName] at $token"
          }
        }
      }
    }
    $encoder end
    odb::delete_dbWireEncoder $encoder
  }

  # The spliced routes must read back exactly as the router wrote them. A
  # database that fails a check from here on is removed, so that nothing
  # signs it.
  set outputs {}
  proc reject {message} {
    file delete {*}$::outputs
    fail $message
  }
  if {$step eq "splice"} {
    file mkdir $final_dir
    set outputs [lmap kind {odb def v} {file join $final_dir final.$kind}]
    write_db [file join $final_dir final.odb]
    write_def [file join $final_dir final.def]
    set spliced [def_nets [file join $final_dir final.def] $changed]
    dict for {name net} $changed {
      if {![dict exists $spliced $name] || [dict get $spliced $name] ne [dict get $routed $name]} {
        reject "the spliced route of [$net getName] differs from the router's"
      }
    }

    set physical {}
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[regexp {^(FILLER|TAPCELL|DECAP)} [$master getName]]} {
        lappend physical [$master getName]
      }
    }
    write_verilog -remove_cells [lsort -unique $physical] [file join $final_dir final.v]
  }

  # Reserved M7 tracks
  # Tracks 64 to 95 of every 96, counted from the M7 grid's origin, belong
  # to the SoC, and no new shape may touch them.
  set m7 [$tech findLayer M7]
  set half_width [expr {[$m7 getWidth] / 2}]
  set grid [$block findTrackGrid $m7]
  if {$grid eq "NULL" || ![llength [$grid getGridX]]} {
    reject "no M7 track grid"
  }
  set origins [$grid getGridX]
  set on_tracks 0
  set m7_shapes 0
  foreach element [lsort -unique [lmap shape $added {lrange $shape 1 end}]] {
    foreach box [element_boxes $element] {
      lassign $box layer x1 y1 x2 y2
      if {$layer ne "M7"} continue
      incr m7_shapes
      for {set index 0} {$index < [llength $origins]} {incr index} {
        set x [lindex $origins $index]
        if {$index % 96 >= 64 && $x2 > $x - $half_width && $x1 < $x + $half_width} {
          puts "eco_$step: M7 shape ([format_box [list $x1 $y1 $x2 $y2]]) on reserved track $index"
          incr on_tracks
          break
        }
      }
    }
  }
  puts "eco_$step: $m7_shapes new shapes on M7, $on_tracks of them on reserved tracks"
  if {$on_tracks} {
    reject "$on_tracks new M7 shapes on the reserved tracks"
  }

  # Windows of the checker
  # Each changed net's window holds its cells and new route with 2 um
  # around them, and must lie inside the window that the patch step checked
  # on the base for the same net.
  set base_windows {}
  foreach line [read_list [file join $work base_windows.txt]] {
    dict set base_windows [lindex $line 0] [lrange $line 1 4]
  }
  set windows {}
  dict for {name net} $changed {
    set points {}
    foreach element [dict get $routes $name] {
      lappend points {*}[element_points $element]
    }
    set window [bounding_box [net_extent $net $points] [expr {2 * $dbu}]]
    if {![dict exists $base_windows $name]} {
      reject "the base was not checked around [$net getName]"
    }
    if {![inside $window [dict get $base_windows $name]]} {
      reject "the window of [$net getName] ([format_box $window]) reaches outside the base's ([format_box [dict get $base_windows $name]])"
    }
    lappend windows $window
  }
  set windows [merge_windows $windows]

  # A marker counts as new unless the base had it, and a marker that names a
  # changed net is new in any case.
  set base_markers [read_list [file join $work base_markers.txt]]
  set markers [check_windows $windows $step]
  set new {}
  foreach marker $markers {
    set named 0
    foreach source [lindex $marker 1] {
      if {[regexp {^net:(.+)$} $source -> name] && [dict exists $changed [plain $name]]} {
        set named 1
      }
    }
    if {$named || $marker ni $base_markers} {
      puts "eco_$step: new marker $marker"
      lappend new $marker
    }
  }
  puts "eco_$step: [llength $markers] checker markers in [llength $windows] windows, [llength $new] of them new"
  if {$step eq "verify"} {
    write_list [file join $work new_markers.txt] $new
    step_done
    exit [expr {[llength $new] ? 2 : 0}]
  }
  if {[llength $new]} {
    reject "[llength $new] new checker markers around the changed nets, see [file join $reports eco_splice_drc_*.rpt]"
  }

  # Layers changed
  # A layer whose removed and added shapes are the same set keeps its mask.
  set removed [read_list [file join $work removed_shapes.txt]]
  set layers {}
  foreach shape [concat $removed $added] {
    dict set layers [lindex $shape 0] 1
  }
  set report [file join $reports layers_changed.txt]
  set channel [open $report w]
  puts $channel "Layers of the changed nets' routes, removed from the base and added by the change"
  puts $channel ""
  puts $channel [format "%-6s %8s %8s  %s" Layer Removed Added Mask]
  set touched {}
  foreach layer [lsort -dictionary [dict keys $layers]] {
    set before [lsort [lsearch -all -inline -index 0 -exact $removed $layer]]
    set after [lsort [lsearch -all -inline -index 0 -exact $added $layer]]
    set verdict [expr {$before eq $after ? "same" : "changed"}]
    if {$verdict eq "changed"} {
      lappend touched $layer
    }
    puts $channel [format "%-6s %8d %8d  %s" $layer [llength $before] [llength $after] $verdict]
  }
  set held {}
  foreach layer [$tech getLayers] {
    if {[$layer getType] in {ROUTING CUT} && [$layer getName] ni $touched} {
      lappend held [$layer getName]
    }
  }
  puts $channel ""
  puts $channel "Masks changed: [expr {[llength $touched] ? [join $touched { }] : {none}}]."
  puts $channel "Layers held: [join $held { }]."
  close $channel
  write_list [file join $work changed_layers.txt] $touched
  puts "eco_splice: layers changed [join $touched { }], see $report"
  step_done
  exit
}
