# Global placement, then the scan chains stitched by placement

source [file join [file dirname [info script]] setup.tcl]
load_stage 4_scan

set block [ord::get_db_block]

# Ingress port registers by the west pins
# The skid buffer and s_axis_tready take the west pins' beats. Placed freely
# they sit with the rest of the ingress in the die's centre, 125 um from
# their pins, so they are held in a strip beside the delay line that spans
# the pins. The rest of the ingress stays free: held there too, it pushed
# the tap selection's list apart (placed WNS -89.8 ps against -36.9 ps).
set pin_ys {}
foreach bterm [$block getBTerms] {
  if {![string match s_axis_* [$bterm getName]]} continue
  lappend pin_ys [[$bterm getBBox] yMin]
}
set line_box [[$block findInst u_idft/u_line/u_macro] getBBox]
set port_region [odb::dbRegion_create $block ingress_ports]
$port_region setRegionType INCLUSIVE
set strip_x0 [expr {[$line_box xMax] + [um 2.3]}]
odb::dbBox_create $port_region $strip_x0 [tcl::mathfunc::min {*}$pin_ys] \
  [expr {$strip_x0 + [um 4.0]}] [expr {[tcl::mathfunc::max {*}$pin_ys] + [um 0.5]}]
set port_group [odb::dbGroup_create $port_region ingress_ports]
foreach inst [$block getInsts] {
  if {[regexp {^u_ingress/(g_skid|skid_|u_skid_gate|s_axis_tready)} [$inst getName]]} {
    $port_group addInst $inst
  }
}
puts "place: [llength [$port_group getInsts]] ingress port cells held by the west pins"

global_placement -density 0.6

# Scan chains
# The flops are ordered along a serpentine over horizontal strips of 15 rows,
# about the spacing of flops at this density, and the order is cut into
# eight chains of equal length. SDFH has only QN, so each stage
# inverts.
set chain_count 8
set strip [um 4.05]
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set band [expr {$y / $strip}]
  set key [expr {$band % 2 ? -$x : $x}]
  lappend flops [list $band $key $inst]
}
set flops [lsort -integer -index 0 [lsort -integer -index 1 $flops]]

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

# The RTL ties scan_out low. Its drivers go, with any constant cell that
# then drives nothing.
proc free_port {port} {
  set net [$port getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      set inputs {}
      foreach input [$driver getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          lappend inputs [$input getNet]
        }
      }
      odb::dbInst_destroy $driver
      foreach input $inputs {
        if {[llength [$input getITerms]] == 1 && [llength [$input getBTerms]] == 0} {
          set tie [[lindex [$input getITerms] 0] getInst]
          odb::dbInst_destroy $tie
          odb::dbNet_destroy $input
        }
      }
    }
  }
  $port disconnect
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  }
}

set flop_count [llength $flops]
set start 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set end [expr {($chain + 1) * $flop_count / $chain_count}]
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set previous [$scan_in getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $previous
  }
  foreach entry [lrange $flops $start [expr {$end - 1}]] {
    set flop [lindex $entry 2]
    [$flop findITerm SI] connect $previous
    set previous [output_net $flop QN]
  }
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  free_port $scan_out
  $scan_out connect $previous
  puts "scan: chain $chain has [expr {$end - $start}] flops"
  set start $end
}

global_connect
save_stage 5_global_place

# Constraints and supplies of the stitched netlist
check_timing_setup [file join $reports 5_check_setup.txt]
check_supplies
