# Share of flops behind clock gates
#
# Usage: openroad -exit -no_init scripts/check_gating.tcl
# CPE_CHECK_DB names the database (default: the final one) and
# CPE_GATING_LIMIT the smallest share in percent (default 85). A flop counts
# as gated when its clock pin is reached from the GCLK output of a clock
# gate through clock buffers and inverters only.

set database [expr {[info exists ::env(CPE_CHECK_DB)] ? $::env(CPE_CHECK_DB) : "build/cardigan_cpe/final/final.odb"}]
set limit [expr {[info exists ::env(CPE_GATING_LIMIT)] ? $::env(CPE_GATING_LIMIT) : 85}]
if {![string is double -strict $limit] || $limit <= 0 || $limit > 100} {
  puts "FAIL gating limit '$limit' is not a share in percent"
  puts "check_gating: FAIL (1)"
  exit 1
}
if {![file exists $database]} {
  puts "FAIL database $database not found"
  puts "check_gating: FAIL (1)"
  exit 1
}
read_db $database
set block [ord::get_db_block]
set failures 0

proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}

proc is_clock_gate {master} {
  return [expr {[$master findMTerm GCLK] ne "NULL"}]
}

# Source of a clock net: the gate, the port or the first other driver
proc clock_source {net} {
  for {set depth 0} {$depth < 100} {incr depth} {
    if {$net eq "NULL"} {
      return [list open ""]
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName]]
      }
    }
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
        break
      }
    }
    if {$driver eq "NULL"} {
      return [list open [$net getName]]
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[is_clock_gate $master] && [[$driver getMTerm] getName] eq "GCLK"} {
      return [list gate [$inst getName]]
    }
    if {![regexp {^(BUF|INV|CKINV|HB)} [$master getName]]} {
      return [list logic [$inst getName]]
    }
    set next "NULL"
    foreach input [$inst getITerms] {
      if {[$input isInputSignal]} {
        set next [$input getNet]
      }
    }
    set net $next
  }
  return [list logic [$net getName]]
}

# A spare flop is used by a change when its D is on a net that none of its
# group's ties drives, or its output drives a pin.
proc is_used {inst} {
  if {![regexp {^spare_g(\d+)_} [$inst getName] -> group]} {
    return 0
  }
  set data [[$inst findITerm D] getNet]
  if {$data ne "NULL"} {
    foreach iterm [$data getITerms] {
      if {[$iterm isOutputSignal] && ![string match spare_g${group}_tie* [[$iterm getInst] getName]]} {
        return 1
      }
    }
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getITerms]] > 1} {
      return 1
    }
  }
  return 0
}

# A gate whose enable is on a low tie never opens.
proc is_closed {gate} {
  set enable [[$gate findITerm ENA] getNet]
  if {$enable eq "NULL"} {
    return 0
  }
  foreach iterm [$enable getITerms] {
    if {[$iterm isOutputSignal] && [string match TIELO* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

# Flops by the source of their clock
# Unused spare flops sit behind their group's gate and are counted apart.
# The ones that a change uses are logic and count like the design's own.
set sources {gate 0 port 0 logic 0 open 0}
set gates {}
set examples {}
set spare_flops 0
set used_flops 0
set clocked_spares 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master isBlock] || [is_clock_gate $master]} continue
  if {[string match spare_* [$inst getName]]} {
    if {[is_used $inst]} {
      incr used_flops
    } else {
      lassign [clock_source [[$inst findITerm CLK] getNet]] kind name
      if {$kind ne "gate" || ![string match spare_* $name]} {
        fail "spare flop [$inst getName] is not behind a spare clock gate ($kind $name)"
      } elseif {![is_closed [$block findInst $name]]} {
        incr clocked_spares
      }
      incr spare_flops
      continue
    }
  }
  set clock_pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] eq "CLOCK"} {
      lappend clock_pins $iterm
    }
  }
  if {[llength $clock_pins] != 1} {
    fail "[$inst getName] ([$master getName]) has [llength $clock_pins] clock pins"
    continue
  }
  lassign [clock_source [[lindex $clock_pins 0] getNet]] kind name
  dict incr sources $kind
  if {$kind eq "gate"} {
    dict set gates $name 1
  } elseif {$kind in {logic open} && [llength $examples] < 5} {
    lappend examples "[$inst getName] ($kind $name)"
  }
}

set flops [tcl::mathop::+ {*}[dict values $sources]]
if {$flops == 0} {
  fail "no flops found in $database"
} else {
  set share [expr {100.0 * [dict get $sources gate] / $flops}]
  set text [format "%d of %d flops (%.2f%%) behind %d clock gates, %d on the free clock, %d clocked from other logic, %d unclocked, %d spare flops used by a change among them, %d unused spare flops apart (%d behind an open gate)" \
    [dict get $sources gate] $flops $share [dict size $gates] [dict get $sources port] \
    [dict get $sources logic] [dict get $sources open] $used_flops $spare_flops $clocked_spares]
  if {$share >= $limit} {
    puts "ok   $text, limit $limit%"
  } else {
    fail "$text, limit $limit%"
  }
  foreach example $examples {
    fail "clock of $example is neither gated nor the port"
  }
}

if {$failures} {
  puts "check_gating: FAIL ($failures)"
  exit 1
}
puts "check_gating: pass"
