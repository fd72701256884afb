# SLVT share of the standard cells, and no cell of the flow's dont-use list
# but those that a stage places by name
#
# Usage: openroad -exit -no_init scripts/check_vt.tcl
# CPE_CHECK_DB names the database (default: the final one) and
# CPE_SLVT_LIMIT the largest share in percent (default 28). The share is
# taken over the cells that carry a function, clock tree and tie cells
# included. Taps, fill and decap have no Vt choice and would only dilute
# the share, so they are counted apart and left out of it, and so are the
# SRAM macros.

set database [expr {[info exists ::env(CPE_CHECK_DB)] ? $::env(CPE_CHECK_DB) : "build/cardigan_cpe/final/final.odb"}]
set limit [expr {[info exists ::env(CPE_SLVT_LIMIT)] ? $::env(CPE_SLVT_LIMIT) : 28}]
if {![string is double -strict $limit] || $limit < 0 || $limit > 100} {
  puts "FAIL SLVT limit '$limit' is not a share in percent"
  puts "check_vt: FAIL (1)"
  exit 1
}
if {![file exists $database]} {
  puts "FAIL database $database not found"
  puts "check_vt: FAIL (1)"
  exit 1
}
read_db $database
set block [ord::get_db_block]
set failures 0

# The flow's dont-use list, as every stage sets it. The stages that build
# cells by name place these members of it: the RTL's clock gate (ICGx1, RVT),
# the macro gates (ICGx4, RVT), the tree's leaf gate copies (ICGx3 and ICGx5,
# LVT), the spare groups' gate (ICGx1, LVT) and delay cell (HB4xp67, RVT),
# and the scan flops, each the SDFH twin of a synthesized DFFHQNx1 to x3 in
# LVT or RVT. Any other member was chosen by a tool that the list should
# have held back.
set dont_use_patterns {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set placed_by_name {
  ICGx1_ASAP7_75t_R ICGx4_ASAP7_75t_R ICGx3_ASAP7_75t_L ICGx5_ASAP7_75t_L
  ICGx1_ASAP7_75t_L HB4xp67_ASAP7_75t_R
  SDFHx1_ASAP7_75t_L SDFHx2_ASAP7_75t_L SDFHx3_ASAP7_75t_L
  SDFHx1_ASAP7_75t_R SDFHx2_ASAP7_75t_R SDFHx3_ASAP7_75t_R
}
set forbidden {}

set counts {SL 0 L 0 R 0 SRAM 0}
set physical 0
set macros 0
set unknown {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {[$master isBlock]} {
    incr macros
  } elseif {$type in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL} || [string match ENDCAP* $type]} {
    incr physical
  } elseif {[regexp {_ASAP7_75t_(SL|L|R|SRAM)$} [$master getName] -> flavour]} {
    dict incr counts $flavour
    set name [$master getName]
    if {$name ni $placed_by_name} {
      foreach pattern $dont_use_patterns {
        if {[string match $pattern $name]} {
          dict lappend forbidden $name [$inst getName]
          break
        }
      }
    }
  } else {
    dict set unknown [$master getName] 1
  }
}

dict for {name insts} $forbidden {
  puts [format "FAIL forbidden cell %s, on the dont-use list, in %d instances (first %s)" \
    $name [llength $insts] [lindex $insts 0]]
  incr failures
}
if {![dict size $forbidden]} {
  puts "ok   no cell of the dont-use list but those placed by name"
}

foreach name [dict keys $unknown] {
  puts "FAIL cell $name has no Vt in its name"
  incr failures
}
set cells [tcl::mathop::+ {*}[dict values $counts]]
if {$cells == 0} {
  puts "FAIL no standard cells found in $database"
  incr failures
} else {
  set slvt [dict get $counts SL]
  set share [expr {100.0 * $slvt / $cells}]
  set text [format "SLVT %d of %d cells (%.2f%%), LVT %d, RVT %d, SRAM Vt %d; %d taps, fill and decap and %d macros not counted" \
    $slvt $cells $share [dict get $counts L] [dict get $counts R] [dict get $counts SRAM] $physical $macros]
  if {$share <= $limit} {
    puts "ok   $text, limit $limit%"
  } else {
    puts "FAIL $text, limit $limit%"
    incr failures
  }
}

if {$failures} {
  puts "check_vt: FAIL ($failures)"
  exit 1
}
puts "check_vt: pass"
