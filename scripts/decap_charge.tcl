# Charge of the clock edge that ends a stall, against the capacitance between the rails
#
# Usage: openroad -exit -no_init scripts/decap_charge.tcl
# CPE_CHECK_DB names the final database (default build/cardigan_cpe/final/final.odb),
# CPE_SPEF its parasitics at TT (default sign-off's) and CPE_POWER_TABLE the
# instance table of a sign-off power run (default sign-off's), for the logic.

set database [expr {[info exists ::env(CPE_CHECK_DB)] ? $::env(CPE_CHECK_DB) : "build/cardigan_cpe/final/final.odb"}]
set spef [expr {[info exists ::env(CPE_SPEF)] ? $::env(CPE_SPEF) : "build/signoff/cardigan_cpe/parasitics/TT.spef"}]
set power_table [expr {[info exists ::env(CPE_POWER_TABLE)] ? $::env(CPE_POWER_TABLE) : "build/signoff/cardigan_cpe/power/instances.tsv"}]
set platform_dir [file join $::env(FLOW_HOME) platforms asap7]
set kit_dir [file join $::env(PDK_ROOT) asap7]
set supply 0.7
set frequency 1e9

proc fail {message} {
  puts "FAIL $message"
  exit 1
}

foreach file [list $database $spef $power_table [file join $kit_dir models osdi bsimcmg.osdi]] {
  if {![file exists $file]} {
    fail "$file not found"
  }
}
if {[auto_execok ngspice] eq ""} {
  fail "ngspice not found"
}

# Decap cells in ngspice
# Capacitance from the AC current at 1 GHz across the rails, leakage from the
# operating point. The kit's models need device names that start with N.
proc decap_cell {cell} {
  global kit_dir supply frequency
  set tag [lindex [split $cell _] end]
  set channel [open [file join $kit_dir netlist asap7sc7p5t_28_$tag.sp]]
  set text [read $channel]
  close $channel
  set start [string first "* Design:\t$cell\n" $text]
  set body [string first ".subckt $cell " $text $start]
  set end [string first ".ends" $text [string first "End of included file" $text $body]]
  if {$start < 0 || $body < 0 || $end < 0} {
    fail "$cell not found in the kit's netlist"
  }
  set netlist [string range $text $start [expr {$end + 4}]]
  regsub -all -line {^M(\d+) } $netlist {NM\1 } netlist
  regsub -all { W=\S+} $netlist {} netlist

  set folder [file join [expr {[info exists ::env(TMPDIR)] ? $::env(TMPDIR) : "/tmp"}] decap_charge.[pid]]
  file mkdir $folder
  set channel [open [file join $folder .spiceinit] w]
  puts $channel "osdi [file join $kit_dir models osdi bsimcmg.osdi]"
  close $channel
  set deck [file join $folder $cell.sp]
  set channel [open $deck w]
  puts $channel "* $cell between the rails at TT"
  puts $channel ".include [file join $kit_dir models ngspice 7nm_TT.pm]"
  puts $channel $netlist
  puts $channel "X1 VSS VDD $cell"
  puts $channel "V1 VDD VSS DC $supply AC 1"
  puts $channel "V0 VSS 0 0"
  puts $channel ".control\nop\nprint i(v1)\nac lin 1 $frequency $frequency\nprint -imag(i(v1))/(2*pi*$frequency)\n.endc\n.end"
  close $channel
  set here [pwd]
  cd $folder
  catch {exec ngspice -b $deck 2>@1} output
  cd $here
  file delete -force $folder
  if {![regexp {i\(v1\) = (\S+)} $output -> current] ||
      ![regexp {imag\S* = (\S+)} $output -> capacitance]} {
    fail "ngspice gave no result for $cell: [string range $output end-400 end]"
  }
  return [list [expr {$capacitance * 1e15}] [expr {-$current * 1e12}]]
}

# Design at TT, every clock gate open and the data still, as in the first
# cycle after a stall
set lib_dir [file join $platform_dir lib NLDM]
foreach tag {L R} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    read_liberty [lindex [lsort [glob [file join $lib_dir asap7sc7p5t_${group}_${tag}VT_TT_nldm_2*]]] 0]
  }
}
foreach macro {fakeram_256x64 fakeregfile_32x46} {
  read_liberty [file join $lib_dir $macro.lib]
}
read_db $database
set block [ord::get_db_block]

# Sign-off's parasitics name the tree's cells with plain slashes under a
# divider of their own, the flow's with escaped ones.
set divider [lindex [exec grep -m1 DIVIDER $spef] 1]
if {$divider ne "/"} {
  foreach object [concat [$block getInsts] [$block getNets]] {
    if {[regsub -all {\\/} [$object getName] / plain]} {
      $object rename $plain
    }
  }
}
sta::set_path_divider $divider
read_spef $spef
sta::set_path_divider /
set ::env(CPE_FLOW_DIR) [file join [file dirname [file normalize [info script]]] .. flow]
read_sdc [file join $::env(CPE_FLOW_DIR) cardigan_cpe_flow.sdc]
set_propagated_clock [all_clocks]
set_power_activity -global -activity 0
set scene [sta::cmd_scene]

# Gated clock network
# Every net below a clock gate, through the tree's buffers and inverters, down
# to the flops and macro pins that it clocks.
set gated_nets {}
set gated_buffers {}
set gated_flops {}
set gated_macros {}
set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}
set pending {}
foreach gate $gates {
  lappend pending [[$gate findITerm GCLK] getNet]
}
while {[llength $pending]} {
  set net [lindex $pending end]
  set pending [lrange $pending 0 end-1]
  if {$net eq "NULL" || [dict exists $gated_nets [$net getName]]} continue
  dict set gated_nets [$net getName] 1
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[string match ICG* [$master getName]]} {
      continue
    } elseif {[$master isBlock]} {
      dict set gated_macros [$inst getName] 1
    } elseif {[$master isSequential]} {
      dict set gated_flops [$inst getName] 1
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} [$master getName]]} {
      dict set gated_buffers [$inst getName] 1
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal]} {
          lappend pending [$output getNet]
        }
      }
    }
  }
}

proc power {name} {
  global scene
  return [sta::instance_power [sta::find_instance $name] $scene]
}

# Rising-edge charge in pC from power, a cycle's charge being P / (V f). A
# net draws its charge from VDD on the rising edge, and a cell's internal
# charge is split evenly between the edges.
proc edge_charge {internal switching} {
  global supply frequency
  return [expr {($switching + 0.5 * $internal) / ($supply * $frequency) * 1e12}]
}

set buffer_internal 0.0
set buffer_switching 0.0
foreach name [dict keys $gated_buffers] {
  lassign [power $name] internal switching
  set buffer_internal [expr {$buffer_internal + $internal}]
  set buffer_switching [expr {$buffer_switching + $switching}]
}
set gate_switching 0.0
foreach gate $gates {
  set gate_switching [expr {$gate_switching + [lindex [power [$gate getName]] 1]}]
}
set flop_internal 0.0
foreach name [dict keys $gated_flops] {
  set flop_internal [expr {$flop_internal + [lindex [power $name] 0]}]
}
set macro_internal 0.0
foreach name [dict keys $gated_macros] {
  set macro_internal [expr {$macro_internal + [lindex [power $name] 0]}]
}
set macro_count [dict size $gated_macros]
set clock_charge [edge_charge [expr {$buffer_internal + $flop_internal}] [expr {$buffer_switching + $gate_switching}]]
set macro_charge [edge_charge $macro_internal 0.0]

# Launched logic
# Each cycle's charge of the combinational cells and the flops' outputs at the
# sustained workload, as sign-off's power run gives it
set channel [open $power_table]
gets $channel
set logic_power 0.0
while {[gets $channel line] >= 0} {
  lassign [split $line \t] name cell internal switching leakage total
  if {![string is double -strict $total]} {
    fail "unparsed line in $power_table: $line"
  }
  if {[regexp {^(ICG|FILLER|TAPCELL|DECAP|fake)} $cell] ||
      [regexp {clkbuf_|clkload|delaybuf_|leaf_split_|leaf_delay_|gate_delay_|sram_clock_} $name]} continue
  if {[regexp {^(ASYNC_)?(DFF|SDF|DHL|DLL)} $cell]} {
    set logic_power [expr {$logic_power + $switching}]
  } else {
    set logic_power [expr {$logic_power + $total}]
  }
}
close $channel
set logic_charge [expr {$logic_power / ($supply * $frequency) * 1e12}]

# Capacitance of the idle logic
# Half of its nets' capacitance, since a net held high couples its load to
# VSS through its driver and a net held low does not
set signal_capacitance 0.0
set unannotated 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK} || [dict exists $gated_nets [$net getName]]} continue
  set sta_net [sta::find_net [$net getName]]
  if {$sta_net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  set wire [$sta_net wire_capacitance $scene max]
  if {$wire == 0} {
    incr unannotated
  }
  set signal_capacitance [expr {$signal_capacitance + [$sta_net capacitance $scene max]}]
}
if {$unannotated} {
  fail "$unannotated nets have no parasitics from $spef"
}
set intrinsic [expr {0.5 * $signal_capacitance * 1e12}]

# Decap and free sites
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set free_sites 0
set decap_counts {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match FILLER* [$master getName]]} {
    incr free_sites [expr {[$master getWidth] / $site_width}]
  } elseif {[string match DECAP* [$master getName]]} {
    dict incr decap_counts [$master getName]
  }
}
set decap 0.0
set decap_leakage 0.0
puts "decap_charge: cell, C at 1 GHz (fF), leakage at 0.7 V (pA), sites, count"
foreach cell [lsort [dict keys $decap_counts]] {
  lassign [decap_cell $cell] capacitance leakage
  set count [dict get $decap_counts $cell]
  set sites [expr {[[[ord::get_db] findMaster $cell] getWidth] / $site_width}]
  puts [format "decap_charge: %s %.3f %.1f %d %d" $cell $capacitance $leakage $sites $count]
  set decap [expr {$decap + $count * $capacitance / 1000.0}]
  set decap_leakage [expr {$decap_leakage + $count * $leakage * 1e-12}]
}
if {![dict size $decap_counts]} {
  foreach cell {DECAPx1_ASAP7_75t_R DECAPx10_ASAP7_75t_R} {
    lassign [decap_cell $cell] capacitance leakage
    set sites [expr {[[[ord::get_db] findMaster $cell] getWidth] / $site_width}]
    puts [format "decap_charge: %s %.3f %.1f %d 0" $cell $capacitance $leakage $sites]
  }
}

puts [format "decap_charge: %d clock gates, %d buffers, %d flops and %d macro pins behind them, %d gated nets" \
  [llength $gates] [dict size $gated_buffers] [dict size $gated_flops] $macro_count [dict size $gated_nets]]
puts [format "decap_charge: gated clock, rising edge %.2f pC (nets %.2f, buffer internal %.2f, flop internal %.2f mW)" \
  $clock_charge [expr {($buffer_switching + $gate_switching) * 1e3}] [expr {$buffer_internal * 1e3}] [expr {$flop_internal * 1e3}]]
puts [format "decap_charge: macro clock pins, rising edge %.2f pC for all %d" $macro_charge $macro_count]
puts [format "decap_charge: launched logic %.2f pC a cycle at the workload" $logic_charge]
puts [format "decap_charge: idle logic %.1f pF (half of %.1f pF of signal nets, %d without parasitics)" \
  $intrinsic [expr {$signal_capacitance * 1e12}] $unannotated]
puts [format "decap_charge: decap %.1f pF in %d cells, leakage %.2f uW; %d free sites left" \
  $decap [tcl::mathop::+ 0 {*}[dict values $decap_counts]] [expr {$decap_leakage * $supply * 1e6}] $free_sites]

# Droop as the charge over the capacitance, with nothing else feeding the
# rails during the edge
set total [expr {$intrinsic + $decap}]
foreach {what charge} [list "clock edge" $clock_charge "clock edge and logic" [expr {$clock_charge + $logic_charge}]] {
  puts [format "decap_charge: droop of the %s %.1f mV (%.2f%% of %.2f V) on %.1f pF" \
    $what [expr {$charge / $total * 1e3}] [expr {$charge / $total / $supply * 100}] $supply $total]
}
