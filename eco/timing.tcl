# Parasitics of a metal change and the slack of every path through its changed nets
#
# CPE_ECO_STEP is spef (extraction of the changed database) or timing, at the
# corner CPE_ECO_CORNER (SS, TT or FF), one corner a session: with several
# loaded, the fast corner would see slow clock latencies.

set platform_dir [file join $::env(FLOW_HOME) platforms asap7]
set final_dir $::env(CPE_ECO_FINAL)
set reports [file join $final_dir reports]
file mkdir $reports
set step $::env(CPE_ECO_STEP)
source [file join $platform_dir liberty_suppressions.tcl]

proc fail {message} {
  puts "FAIL eco_$::step: $message"
  exit 1
}

set corner [expr {$step eq "spef" ? "SS" : $::env(CPE_ECO_CORNER)}]
if {$corner ni {SS TT FF}} {
  fail "unknown corner $corner"
}
set lib_dir [file join $platform_dir lib NLDM]
foreach tag {L R} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    set views [lsort [glob -nocomplain [file join $lib_dir asap7sc7p5t_${group}_${tag}VT_${corner}_nldm_2*]]]
    if {[llength $views] == 0} {
      fail "no $group ${tag}VT view at $corner"
    }
    read_liberty [lindex $views 0]
  }
}
foreach macro {fakeram_256x64 fakeregfile_32x46} {
  read_liberty [file join $lib_dir $macro.lib]
}

read_db [file join $final_dir final.odb]
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc flow/cardigan_cpe.sdc
set_propagated_clock [all_clocks]
source [file join $platform_dir setRC.tcl]

# Extraction
if {$step eq "spef"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file [file join $platform_dir rcx_patterns.rules]
  write_spef [file join $final_dir final.spef]
  puts "eco_spef: [file join $final_dir final.spef]"
  exit 0
}
read_spef [file join $final_dir final.spef]

# Changed nets
set changed {}
set listing [open [file join $::env(CPE_ECO_WORK) changed_nets.txt]]
foreach line [split [read $listing] \n] {
  set name [lindex [string trim $line] 0]
  if {$name eq "" || [string index $name 0] eq "#"} continue
  lappend changed $name
}
close $listing
if {[llength $changed] == 0} {
  fail "no changed nets listed"
}

# Worst path through each changed net, in both modes
# Setup is judged at SS and hold at every corner, as sign-off judges them.
set sides [expr {$corner eq "SS" ? {max min} : {min}}]
set report [open [file join $reports timing_$corner.txt] w]
set worst [dict create]
foreach {mode scan} {func 0 shift 1} {
  set_case_analysis $scan [get_ports scan_en]
  foreach name $changed {
    set net [get_nets -quiet $name]
    if {[llength $net] != 1} {
      fail "net $name is not in the timing graph"
    }
    foreach side $sides {
      set check [expr {$side eq "max" ? "setup" : "hold"}]
      set ends [find_timing_paths -through $net -path_delay $side -group_path_count 1]
      if {[llength $ends] == 0} {
        puts $report "$mode $check $name unconstrained"
        continue
      }
      set end [lindex $ends 0]
      set slack [expr {[get_property $end slack] * 1.0}]
      set endpoint [get_full_name [get_property $end endpoint]]
      puts $report [format "%s %s %s %.1f ps to %s" $mode $check $name $slack $endpoint]
      set key "$mode $check"
      if {![dict exists $worst $key] || $slack < [lindex [dict get $worst $key] 0]} {
        dict set worst $key [list $slack $name $endpoint]
      }
    }
  }
  foreach side $sides {
    set check [expr {$side eq "max" ? "setup" : "hold"}]
    set design [expr {[sta::worst_slack_cmd $side] * 1.0}]
    puts $report [format "%s %s design %.1f ps" $mode $check [sta::time_sta_ui $design]]
  }
}
close $report

set failures 0
dict for {key entry} $worst {
  lassign $entry slack name endpoint
  puts [format "eco_timing: %s %s worst %.1f ps through %s to %s" $corner $key $slack $name $endpoint]
  if {$slack < 0} {
    incr failures
  }
}
if {$failures > 0} {
  fail "$failures negative slacks through the changed nets at $corner"
}
