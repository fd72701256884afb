# Damaged copies of a database, one known fault each, for the checks' bad
# targets
#
# Usage: openroad -exit -no_init scripts/damage_checks.tcl
# CPE_DAMAGE names the fault, CPE_DAMAGE_FROM the database to read and
# CPE_DAMAGE_TO the copy to write:
#   scan    two flops of chains 2 and 5 swap their scan inputs
#   reset   the m_axis_tvalid register loses its reset and holds its state
#   gating  gated flops move to the free clock until 80% stay gated
#   vt      every third logic cell becomes its SLVT twin
#   forbidden  the first NAND2x1 of the logic becomes NAND2xp33 in SLVT and
#           the first SDFHx1 becomes SDFHx4 in SLVT, as a repair with the
#           dont-use list lifted would leave them
#   die     the die grows 5% wider
#   m7      a signal wire runs on the first reserved M7 track
#   spares  an input of the first unused spare NAND2 is left open and the
#           last group is removed

set damage $::env(CPE_DAMAGE)
read_db $::env(CPE_DAMAGE_FROM)
set block [ord::get_db_block]
set db [ord::get_db]

proc is_buffer {inst} {
  return [regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]
}

proc is_inverter {inst} {
  return [regexp {^(INV|CKINV)} [[$inst getMaster] getName]]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

proc input_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

# The scan flop whose SI the net reaches, through buffers
proc next_scan_flop {net} {
  set nets [list $net]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        return $inst
      }
      if {[is_buffer $inst]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  error "no scan flop after [$net getName]"
}

proc chain_flop {chain position} {
  set net [[[ord::get_db_block] findBTerm "scan_in\[$chain\]"] getNet]
  for {set index 0} {$index <= $position} {incr index} {
    set flop [next_scan_flop $net]
    set net [[$flop findITerm QN] getNet]
  }
  return $flop
}

switch $damage {
  scan {
    set first [chain_flop 2 100]
    set second [chain_flop 5 900]
    set first_net [[$first findITerm SI] getNet]
    set second_net [[$second findITerm SI] getNet]
    [$first findITerm SI] disconnect
    [$second findITerm SI] disconnect
    [$first findITerm SI] connect $second_net
    [$second findITerm SI] connect $first_net
    puts "damage: [$first getName] (chain 2) and [$second getName] (chain 5) swap SI"
  }

  reset {
    # Follow the port back to its register, keeping the nets that carry the
    # register's state rather than its complement.
    set net [[$block findBTerm m_axis_tvalid] getNet]
    set inverted 0
    set path {}
    while {1} {
      lappend path [list $net $inverted]
      set driver [driver_of $net]
      if {$driver eq "NULL"} {
        error "m_axis_tvalid has no driver"
      }
      set inst [$driver getInst]
      if {![is_buffer $inst]} break
      incr inverted [is_inverter $inst]
      set net [[input_of $inst] getNet]
    }
    if {[$driver getMTerm] ne [[$inst getMaster] findMTerm QN]} {
      error "m_axis_tvalid comes from [$inst getName] pin [[$driver getMTerm] getName], not a QN"
    }
    set state_net "NULL"
    foreach entry $path {
      lassign $entry net count
      if {($inverted - $count) % 2 == 1} {
        set state_net $net
      }
    }
    if {$state_net eq "NULL"} {
      error "no net between [$inst getName] and m_axis_tvalid carries the register's state"
    }
    [$inst findITerm D] disconnect
    [$inst findITerm D] connect $state_net
    puts "damage: [$inst getName] D now holds its state from [$state_net getName]"
  }

  gating {
    set clock [[$block findBTerm clk] getNet]
    set gated {}
    set flops 0
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {![$master isSequential] || [$master isBlock] || [$master findMTerm GCLK] ne "NULL"} continue
      incr flops
      set net [[$inst findITerm CLK] getNet]
      while {$net ne "NULL"} {
        set driver [driver_of $net]
        if {$driver eq "NULL"} break
        if {[[$driver getMTerm] getName] eq "GCLK"} {
          lappend gated $inst
          break
        }
        if {![is_buffer [$driver getInst]]} break
        set net [[input_of [$driver getInst]] getNet]
      }
    }
    set moved [expr {[llength $gated] - int(0.80 * $flops)}]
    foreach inst [lrange $gated 0 [expr {$moved - 1}]] {
      [$inst findITerm CLK] disconnect
      [$inst findITerm CLK] connect $clock
    }
    puts "damage: $moved of [llength $gated] gated flops moved to [$clock getName], $flops flops"
  }

  vt {
    read_lef -library [file join $::env(FLOW_HOME) platforms asap7 lef asap7sc7p5t_28_SL_1x_220121a.lef]
    set swapped 0
    set index 0
    foreach inst [$block getInsts] {
      set name [[$inst getMaster] getName]
      if {![regexp {^(.*_ASAP7_75t_)(L|R)$} $name -> stem]} continue
      if {[[$inst getMaster] getType] ni {CORE CORE_TIEHIGH CORE_TIELOW}} continue
      # odb refuses to swap the dont_touch spares and revision ties
      if {[$inst isDoNotTouch]} continue
      if {[incr index] % 3} continue
      set twin [$db findMaster ${stem}SL]
      if {$twin ne "NULL" && [$inst swapMaster $twin]} {
        incr swapped
      }
    }
    puts "damage: $swapped cells swapped to SLVT"
  }

  forbidden {
    read_lef -library [file join $::env(FLOW_HOME) platforms asap7 lef asap7sc7p5t_28_SL_1x_220121a.lef]
    set swaps {NAND2x1_ASAP7_75t_ NAND2xp33_ASAP7_75t_SL SDFHx1_ASAP7_75t_ SDFHx4_ASAP7_75t_SL}
    set swapped 0
    foreach {stem target} $swaps {
      set master [$db findMaster $target]
      foreach inst [$block getInsts] {
        if {[$inst isDoNotTouch]} continue
        if {![string match ${stem}* [[$inst getMaster] getName]]} continue
        if {$master ne "NULL" && [$inst swapMaster $master]} {
          incr swapped
          puts "damage: [$inst getName] becomes $target"
          break
        }
      }
    }
    if {$swapped != 2} {
      error "damage: $swapped of 2 forbidden swaps made"
    }
  }

  die {
    set die [$block getDieArea]
    set width [expr {[$die dx] * 105 / 100}]
    $block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [expr {[$die xMin] + $width}] [$die yMax]]
    puts "damage: die widened from [$die dx] to $width dbu"
  }

  m7 {
    set m7 [[$db getTech] findLayer M7]
    set x [lindex [[$block findTrackGrid $m7] getGridX] 64]
    set die [$block getDieArea]
    set net [odb::dbNet_create $block reserved_track_wire]
    set wire [odb::dbWire_create $net]
    set encoder [odb::dbWireEncoder]
    $encoder begin $wire
    $encoder newPath $m7 ROUTED
    $encoder addPoint $x [expr {[$die yMin] + 20000}]
    $encoder addPoint $x [expr {[$die yMin] + 40000}]
    $encoder end
    puts "damage: wire on M7 at x $x dbu, track 64"
  }

  spares {
    # A change may have used the first NAND2 already, so the damage takes
    # the first whose inputs are all still on ties.
    set nand "NULL"
    foreach name [lsort [lmap inst [$block getInsts] {$inst getName}]] {
      if {![string match spare_g*_nand2x1_* $name]} continue
      set candidate [$block findInst $name]
      set tied 1
      foreach pin {A B} {
        set net [[$candidate findITerm $pin] getNet]
        set driver [expr {$net eq "NULL" ? "NULL" : [driver_of $net]}]
        if {$driver eq "NULL" || ![string match TIE* [[[$driver getInst] getMaster] getName]]} {
          set tied 0
        }
      }
      if {$tied} {
        set nand $candidate
        break
      }
    }
    if {$nand eq "NULL"} {
      error "no unused spare NAND2 to damage"
    }
    foreach net [$block getNets] {
      if {[string match spare_* [$net getName]]} {
        $net setDoNotTouch 0
      }
    }
    $nand setDoNotTouch 0
    [$nand findITerm A] disconnect
    set last ""
    foreach inst [$block getInsts] {
      if {[regexp {^spare_g(\d+)_} [$inst getName] -> group] && ($last eq "" || $group > $last)} {
        set last $group
      }
    }
    set removed 0
    foreach inst [$block getInsts] {
      if {[string match spare_g${last}_* [$inst getName]]} {
        $inst setDoNotTouch 0
        odb::dbInst_destroy $inst
        incr removed
      }
    }
    puts "damage: [$nand getName]/A open, group $last removed ($removed cells)"
  }

  default {
    error "unknown damage '$damage'"
  }
}

file mkdir [file dirname $::env(CPE_DAMAGE_TO)]
write_db $::env(CPE_DAMAGE_TO)
