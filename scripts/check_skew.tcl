# Clock skew and insertion delay over every register and SRAM clock pin, at
# SS and FF, or at TT alone
#
# Usage: openroad -exit -no_init scripts/check_skew.tcl
# CPE_CHECK_DB names the database (default: the final one), CPE_CHECK_SPEF
# its parasitics (default: the SPEF beside it if there is one), and
# CPE_SKEW_LIMIT_PS the limit (default 80).
# The script exits non-zero when the skew at either corner is over it.

set platform_dir [file join $::env(FLOW_HOME) platforms asap7]
set database [expr {[info exists ::env(CPE_CHECK_DB)] ? $::env(CPE_CHECK_DB) : "build/cardigan_cpe/final/final.odb"}]
set limit [expr {[info exists ::env(CPE_SKEW_LIMIT_PS)] ? $::env(CPE_SKEW_LIMIT_PS) : 80}]
if {![string is double -strict $limit] || $limit <= 0} {
  puts "FAIL skew limit '$limit' is not a positive number of ps"
  exit 1
}
source [file join $platform_dir liberty_suppressions.tcl]

# Kit views at SS and FF, or at TT alone when CPE_SKEW_TT is 1 (the kit's
# TT views, in a session of their own)
set vt_tags [expr {[info exists ::env(CPE_VT)] ? $::env(CPE_VT) : {L R}}]
set lib_dir [file join $platform_dir lib NLDM]
if {[info exists ::env(CPE_SKEW_TT)] && $::env(CPE_SKEW_TT) eq "1"} {
  set corner_views {typical TT}
  set corner_sides {typical max}
} else {
  set corner_views {slow SS fast FF}
  set corner_sides {slow max fast min}
}
define_corners {*}[dict keys $corner_views]
foreach {corner pvt} $corner_views {
  foreach tag $vt_tags {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
      set lib [lindex [lsort [glob [file join $lib_dir asap7sc7p5t_${group}_${tag}VT_${pvt}_nldm_2*]]] 0]
      read_liberty -corner $corner $lib
    }
  }
  foreach macro {fakeram_256x64 fakeregfile_32x46} {
    read_liberty -corner $corner [file join $lib_dir $macro.lib]
  }
}

read_db $database
set ::clock_tree_built 1
read_sdc flow/cardigan_cpe_flow.sdc
set_propagated_clock [all_clocks]
source [file join $platform_dir setRC.tcl]
if {[info exists ::env(CPE_CHECK_SPEF)]} {
  set spef $::env(CPE_CHECK_SPEF)
  if {![file exists $spef]} {
    puts "FAIL parasitics $spef not found"
    puts "check_skew: 1 failures"
    exit 1
  }
} else {
  set spef [file rootname $database].spef
}
if {[file exists $spef]} {
  foreach corner [dict keys $corner_views] {
    read_spef -corner $corner $spef
  }
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}
sta::worst_slack_cmd max

# Spare gates
# A spare gate whose enable is on its group's low tie passes no edge, and
# its flops are left out. Every other spare flop is a sink, such as one
# behind a gate that a change has opened.
set block [ord::get_db_block]
set closed_gates {}
foreach inst [$block getInsts] {
  if {![string match spare_*_gate [$inst getName]]} continue
  set enable [[$inst findITerm ENA] getNet]
  set tied 0
  if {$enable ne "NULL"} {
    foreach iterm [$enable getITerms] {
      if {[$iterm isOutputSignal] && [string match TIELO* [[[$iterm getInst] getMaster] getName]]} {
        set tied 1
      }
    }
  }
  if {$tied} {
    dict set closed_gates [$inst getName] 1
  }
}

# Sinks
set sinks {}
set spare_flops 0
set left_out 0
foreach pin [get_pins -of_objects [all_registers] -filter "is_register_clock == 1"] {
  set name [get_full_name $pin]
  if {[string match spare_* $name]} {
    set gate "NULL"
    set clock [[$block findITerm $name] getNet]
    if {$clock ne "NULL"} {
      foreach iterm [$clock getITerms] {
        if {[$iterm isOutputSignal]} {
          set gate [$iterm getInst]
        }
      }
    }
    if {$gate ne "NULL" && [dict exists $closed_gates [$gate getName]]} {
      incr left_out
      continue
    }
    incr spare_flops
  }
  dict set sinks $name $pin
}
set macro_pins 0
foreach inst [$block getInsts] {
  # gates, spare or not, are no sinks
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[string match *clk [[$iterm getMTerm] getName]]} {
      set pin [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
      dict set sinks [get_full_name $pin] $pin
      incr macro_pins
    }
  }
}

# Late arrivals give the skew at SS, early ones at FF
set failures 0
foreach {corner side} $corner_sides {
  set earliest {}
  set latest {}
  set total 0.0
  foreach pin [dict values $sinks] {
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise $side]
    if {$path eq "NULL"} {
      puts "FAIL [get_full_name $pin] has no clock arrival"
      incr failures
      continue
    }
    set arrival [sta::time_sta_ui [$path arrival]]
    set total [expr {$total + $arrival}]
    if {$earliest eq "" || $arrival < [lindex $earliest 0]} {
      set earliest [list $arrival [get_full_name $pin]]
    }
    if {$latest eq "" || $arrival > [lindex $latest 0]} {
      set latest [list $arrival [get_full_name $pin]]
    }
  }
  set skew [expr {[lindex $latest 0] - [lindex $earliest 0]}]
  set text [format "%s skew %.1f ps over %d sinks (%d SRAM clock pins and %d clocked spare flops among them; %d closed spare gates and their %d flops left out), insertion delay mean %.1f ps, earliest %.1f ps at %s, latest %.1f ps at %s" \
    $corner $skew [dict size $sinks] $macro_pins $spare_flops [dict size $closed_gates] $left_out \
    [expr {$total / max(1, [dict size $sinks])}] {*}$earliest {*}$latest]
  if {$skew <= $limit} {
    puts "ok   $text"
  } else {
    puts "FAIL $text, limit $limit ps"
    incr failures
  }
}

if {$failures} {
  puts "check_skew: $failures failures"
  exit 1
}
puts "check_skew: skew within $limit ps"
