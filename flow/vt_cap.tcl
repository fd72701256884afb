# SLVT cap for the repair steps
#
# With SL among CPE_VT the repair steps may swap cells to SLVT, and the
# specification allows at most 28% of the cells in SLVT. After each repair,
# hold_slvt_cap swaps SLVT cells back to their LVT twins, those with the most
# setup slack first, until the share is within CPE_SLVT_CAP percent (27 by
# default: one point is kept for the cells that later stages add). The share
# is counted as the own check scripts/check_vt.tcl counts it: cells that
# carry a function, clock tree and tie cells included, taps, fill, decap and
# macros left out.

proc slvt_counts {} {
  set slvt {}
  set cells 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set type [$master getType]
    if {$type in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL} || [string match ENDCAP* $type]} continue
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      lappend slvt $inst
    }
  }
  return [list $cells $slvt]
}

# Worst setup slack at any pin of a cell, in ps
proc inst_setup_slack {inst} {
  set worst 1e9
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set pin [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
    if {$pin eq "NULL" || $pin eq ""} continue
    set slack [get_property $pin slack_max]
    if {$slack ne "" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

proc hold_slvt_cap {stage} {
  global vt_tags
  if {"SL" ni $vt_tags} {
    return
  }
  set cap [expr {[info exists ::env(CPE_SLVT_CAP)] ? $::env(CPE_SLVT_CAP) : 27}]
  lassign [slvt_counts] cells slvt
  set allowed [expr {int(floor($cap * $cells / 100.0))}]
  set before [llength $slvt]
  set excess [expr {$before - $allowed}]
  if {$excess > 0} {
    set db [ord::get_db]
    set ranked {}
    foreach inst $slvt {
      lappend ranked [list $inst [inst_setup_slack $inst]]
    }
    set swapped 0
    foreach entry [lsort -real -decreasing -index 1 $ranked] {
      if {$swapped >= $excess} break
      set inst [lindex $entry 0]
      set twin [$db findMaster [regsub {_SL$} [[$inst getMaster] getName] _L]]
      if {$twin eq "NULL"} {
        error "vt_cap: [[$inst getMaster] getName] has no LVT twin"
      }
      $inst swapMaster $twin
      incr swapped
    }
    if {$swapped < $excess} {
      error "vt_cap: only $swapped of $excess SLVT cells could be swapped back"
    }
  }
  lassign [slvt_counts] cells slvt
  puts [format "vt_cap: %s: SLVT %d of %d cells (%.2f%%) after repair, %d now (%.2f%%), cap %s%%" \
    $stage $before $cells [expr {100.0 * $before / $cells}] [llength $slvt] [expr {100.0 * [llength $slvt] / $cells}] $cap]
}
