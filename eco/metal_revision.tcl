# Metal revision bit flipped by a metal-only change on the final database
#
# CPE_ECO_STEP is patch (base final.odb to the patched database), route
# (the changed nets alone, in a scratch session from the patched DEF) or
# splice (their routes into the patched database, then the final views).

set platform_dir [file join $::env(FLOW_HOME) platforms asap7]
set work $::env(CPE_ECO_WORK)
set reports [file join $work reports]
file mkdir $reports
set step $::env(CPE_ECO_STEP)
set bit [expr {[info exists ::env(CPE_ECO_BIT)] ? $::env(CPE_ECO_BIT) : 0}]
set top_layer [expr {[info exists ::env(CPE_ECO_TOP_LAYER)] ? $::env(CPE_ECO_TOP_LAYER) : "M3"}]
set changed_list [file join $work changed_nets.txt]

proc fail {message} {
  puts "FAIL eco_$::step: $message"
  error $message
}

# Layers that a wire touches, counted as sign-off's frozen check counts
# them: a via touches its cut and both of its metals.
proc via_layers {via} {
  set layers {}
  foreach box [$via getBoxes] {
    lappend layers [[$box getTechLayer] getName]
  }
  return $layers
}

proc wire_layers {wire} {
  set layers {}
  set decoder [odb::new_dbWireDecoder]
  $decoder begin $wire
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode == $odb::dbWireDecoder_TECH_VIA} {
      lappend layers {*}[via_layers [$decoder getTechVia]]
    } elseif {$opcode == $odb::dbWireDecoder_VIA} {
      lappend layers {*}[via_layers [$decoder getVia]]
    } elseif {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION \
                              $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_RECT]} {
      lappend layers [[$decoder getLayer] getName]
    }
  }
  odb::delete_dbWireDecoder $decoder
  return [lsort -unique $layers]
}

proc write_list {file values} {
  set channel [open $file w]
  puts $channel [join $values \n]
  close $channel
}

proc read_list {file} {
  set channel [open $file]
  set values [split [string trim [read $channel]] \n]
  close $channel
  return $values
}

# Markers of a checker report, one string each: type, sources, box and layer
proc report_markers {file} {
  set markers {}
  set channel [open $file]
  set text [read $channel]
  close $channel
  foreach {all type sources box layer} [regexp -all -inline \
      {violation type: ([^\n]+)\n\s*srcs: ([^\n]*)\n\s*bbox = ([^\n]+) on Layer (\S+)} $text] {
    lappend markers [list $type $sources $box $layer]
  }
  return $markers
}

# Net statements of a DEF as OpenROAD writes it, one line per path
proc def_nets {file} {
  set statements {}
  set channel [open $file]
  set inside 0
  set name ""
  while {[gets $channel line] >= 0} {
    if {!$inside} {
      set inside [regexp {^NETS \d+ ;} $line]
      continue
    }
    if {[string match "END NETS*" $line]} break
    if {[regexp {^\s*- (\S+)} $line -> name]} {
      dict set statements $name [list $line]
    } elseif {$name ne ""} {
      dict lappend statements $name $line
    }
  }
  close $channel
  return $statements
}

if {$step eq "patch"} {
  read_db [file join $::env(CPE_ECO_BASE) final.odb]
  set block [ord::get_db_block]

  # The bit's tie and its spare
  # Flattened names keep the RTL's generate scopes with escaped brackets,
  # and the hierarchy separator may be a slash, so names are compared with
  # the escapes taken out and slashes read as dots.
  set tie_name "u_ingress.g_metal_revision\[$bit\].g_low.u_tie"
  set spare_name spare_revision_tie_$bit
  set tie NULL
  set spare NULL
  foreach inst [$block getInsts] {
    set plain [string map {\\ "" / .} [$inst getName]]
    if {$plain eq $tie_name} {
      set tie $inst
    } elseif {$plain eq $spare_name} {
      set spare $inst
    }
  }
  if {$tie eq "NULL" || $spare eq "NULL"} {
    fail "revision bit $bit: tie $tie_name or spare $spare_name is missing"
  }
  if {![string match TIELO* [[$tie getMaster] getName]] || ![string match TIEHI* [[$spare getMaster] getName]]} {
    fail "revision bit $bit: expected a TIELO tie and a TIEHI spare, found [[$tie getMaster] getName] and [[$spare getMaster] getName]"
  }
  set tie_output [$tie findITerm L]
  set spare_output [$spare findITerm H]
  set net [$tie_output getNet]
  if {$net eq "NULL"} {
    fail "revision bit $bit: [$tie getName] drives nothing"
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {$iterm ne $tie_output} {
      lappend loads "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
  }
  if {![llength $loads] || [llength [$net getBTerms]]} {
    fail "revision bit $bit: net [$net getName] has [llength $loads] cell loads and [llength [$net getBTerms]] ports"
  }

  # Markers of the base
  # The router's checker can find markers on the base itself around the
  # change (spacing at ends of wires that the router's patches once covered,
  # seen on the closure run). They are listed here, on a window 4 um around
  # the ties and loads, so that the splice step fails only on new ones.
  set margin [expr {4 * [$block getDbUnitsPerMicron]}]
  set boxes [list [$tie getBBox] [$spare getBBox]]
  foreach iterm [$net getITerms] {
    lappend boxes [[$iterm getInst] getBBox]
  }
  set base_window [list \
    [expr {[tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]] - $margin}] \
    [expr {[tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]] - $margin}] \
    [expr {[tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]] + $margin}] \
    [expr {[tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]] + $margin}]]
  set base_report [file join $reports eco_base_drc.rpt]
  drt::check_drc -box $base_window -output_file $base_report -marker_name base
  set base_markers [report_markers $base_report]
  if {[llength $base_markers] != [[$block findMarkerCategory base] getMarkerCount]} {
    fail "read [llength $base_markers] of [[$block findMarkerCategory base] getMarkerCount] base markers from $base_report"
  }
  write_list [file join $work base_window.txt] $base_window
  set channel [open [file join $work base_markers.txt] w]
  foreach marker $base_markers {
    puts $channel $marker
  }
  close $channel
  puts "eco_patch: [llength $base_markers] checker markers on the base in ($base_window)"

  # The change
  # The loads stay on their net, which the spare drives from now on, and the
  # tie's output is left open. The net's old route goes, since it ends on
  # the tie's pin. The spares stage makes both ties and the net dont_touch,
  # which odb enforces on connections, so the marks are lifted for the edit
  # and put back.
  set marks {}
  foreach object [list $tie $spare $net] {
    lappend marks [$object isDoNotTouch]
    $object setDoNotTouch 0
  }

  # The spare's output may carry a net of its own with nothing on it.
  set spare_net [$spare_output getNet]
  if {$spare_net ne "NULL"} {
    if {[llength [$spare_net getITerms]] != 1 || [llength [$spare_net getBTerms]]} {
      fail "revision bit $bit: spare output net [$spare_net getName] is in use"
    }
    if {[$spare_net getWire] ne "NULL"} {
      fail "revision bit $bit: spare output net [$spare_net getName] is routed"
    }
    $spare_output disconnect
    odb::dbNet_destroy $spare_net
  }

  set removed_layers {}
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set removed_layers [wire_layers $wire]
    odb::dbWire_destroy $wire
  }
  $net clearGuides
  $tie_output disconnect
  $spare_output connect $net
  foreach object [list $tie $spare $net] mark $marks {
    $object setDoNotTouch $mark
  }
  puts "eco_patch: [$net getName] now driven by [$spare getName]/H, loads [join $loads {, }]"
  puts "eco_patch: [$tie getName]/L left open, removed route on [join $removed_layers { }]"

  write_list $changed_list [list [$net getName]]
  write_list [file join $work removed_layers.txt] $removed_layers
  write_db [file join $work patched.odb]
  write_def [file join $work patched.def]
  exit
}

if {$step eq "route"} {
  # Scratch session from the DEF
  # Every net but the changed ones becomes special, with its wires, vias and
  # patches as special wires, so that the router sees them as fixed metal
  # and moves none of them. From the .odb this crashes the router, and
  # routing the changed nets beside kept regular wires shorts nearly every
  # kept net (runs/eco_incremental.rst).
  set vt_tags [expr {[info exists ::env(CPE_VT)] ? $::env(CPE_VT) : {L R}}]
  read_lef [file join $platform_dir lef asap7_tech_1x_201209.lef]
  foreach tag $vt_tags {
    read_lef [file join $platform_dir lef asap7sc7p5t_28_${tag}_1x_220121a.lef]
  }
  foreach macro {fakeram_256x64 fakeregfile_32x46} {
    read_lef [file join $platform_dir lef $macro.lef]
  }
  set patched_def [file join $work patched.def]
  read_def $patched_def
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set changed [read_list $changed_list]

  # The router's patches are rectangles that only the DEF shows in full.
  set patches {}
  dict for {name lines} [def_nets $patched_def] {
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
  set path [odb::new_dbWirePath]
  set path_shape [odb::new_dbWirePathShape]
  set paths [odb::new_dbWirePathItr]
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getName] in $changed} continue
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
      if {[dict exists $patches [$net getName]]} {
        foreach patch [dict get $patches [$net getName]] {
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
  puts "eco_route: $held nets held as special wiring, $shapes shapes"

  set_routing_layers -signal M2-$top_layer
  global_route -verbose
  detailed_route \
    -output_drc [file join $reports eco_route_drc.rpt] \
    -verbose 1
  set violations [drt::detailed_route_num_drvs]
  puts "eco_route: $violations router violations"
  if {$violations > 0} {
    fail "$violations router violations remain, see [file join $reports eco_route_drc.rpt]"
  }
  write_def [file join $work routed_scratch.def]
  exit
}

if {$step eq "splice"} {
  read_db [file join $work patched.odb]
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set changed [read_list $changed_list]
  set routed [def_nets [file join $work routed_scratch.def]]

  # Each changed net's route, path by path as the DEF gives it
  foreach name $changed {
    set net [$block findNet $name]
    set text [join [lrange [dict get $routed $name] 1 end] " "]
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
            fail "cannot read the route of $name at $token"
          }
        }
      }
    }
    $encoder end
    odb::delete_dbWireEncoder $encoder
    puts "eco_splice: $name routed on [join [wire_layers $wire] { }]"
  }

  # The spliced routes must read back exactly as the router wrote them. A
  # database that fails a check here is removed, so that nothing signs it.
  set final_dir $::env(CPE_ECO_FINAL)
  file mkdir $final_dir
  set outputs [lmap kind {odb def v} {file join $final_dir final.$kind}]
  proc reject {message} {
    file delete {*}$::outputs
    fail $message
  }
  write_db [file join $final_dir final.odb]
  write_def [file join $final_dir final.def]
  set spliced [def_nets [file join $final_dir final.def]]
  foreach name $changed {
    if {[dict get $spliced $name] ne [dict get $routed $name]} {
      reject "the spliced route of $name differs from the router's"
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

  # Router's checker on the spliced database
  # The window holds every changed net's pins and wires with 2 um around
  # them, where the old routes ran too.
  set margin [expr {2 * [$block getDbUnitsPerMicron]}]
  set window {}
  foreach name $changed {
    set net [$block findNet $name]
    foreach iterm [$net getITerms] {
      set box [[$iterm getInst] getBBox]
      lappend window [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    set decoder [odb::new_dbWireDecoder]
    $decoder begin [$net getWire]
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      if {$opcode == $odb::dbWireDecoder_POINT} {
        lassign [$decoder getPoint] x y
        lappend window [list $x $y $x $y]
      }
    }
    odb::delete_dbWireDecoder $decoder
  }
  set x1 [expr {[tcl::mathfunc::min {*}[lmap box $window {lindex $box 0}]] - $margin}]
  set y1 [expr {[tcl::mathfunc::min {*}[lmap box $window {lindex $box 1}]] - $margin}]
  set x2 [expr {[tcl::mathfunc::max {*}[lmap box $window {lindex $box 2}]] + $margin}]
  set y2 [expr {[tcl::mathfunc::max {*}[lmap box $window {lindex $box 3}]] + $margin}]
  set drc_report [file join $reports eco_splice_drc.rpt]
  drt::check_drc -box [list $x1 $y1 $x2 $y2] -output_file $drc_report -marker_name eco
  set count [[$block findMarkerCategory eco] getMarkerCount]
  set markers [report_markers $drc_report]
  if {[llength $markers] != $count} {
    reject "read [llength $markers] of $count markers from $drc_report"
  }

  # A marker counts as new unless the base had it, inside the base's window,
  # and it names none of the changed nets.
  lassign [read_list [file join $work base_window.txt]] bx1 by1 bx2 by2
  set channel [open [file join $work base_markers.txt]]
  set base_markers [split [string trim [read $channel]] \n]
  close $channel
  if {$x1 < $bx1 || $y1 < $by1 || $x2 > $bx2 || $y2 > $by2} {
    reject "the window ($x1 $y1) ($x2 $y2) reaches outside the base's ($bx1 $by1) ($bx2 $by2)"
  }
  set new 0
  foreach marker $markers {
    set named 0
    foreach name $changed {
      if {[string first "net:$name" [lindex $marker 1]] >= 0} {
        set named 1
      }
    }
    if {$named || $marker ni $base_markers} {
      puts "eco_splice: new marker $marker"
      incr new
    }
  }
  puts "eco_splice: $count checker markers in ($x1 $y1) ($x2 $y2), $new of them new"
  if {$new > 0} {
    reject "$new new checker markers around the changed nets, see $drc_report"
  }

  set touched [read_list [file join $work removed_layers.txt]]
  foreach name $changed {
    lappend touched {*}[wire_layers [[$block findNet $name] getWire]]
  }
  set touched [lsort -unique [lsearch -all -inline -not $touched {}]]
  write_list [file join $work changed_layers.txt] $touched
  puts "eco_splice: layers changed [join $touched { }]"
}
