# Session setup shared by the placement stages

set flow_dir [file dirname [file normalize [info script]]]
set platform_dir [file join $::env(FLOW_HOME) platforms asap7]
set results $::env(CPE_RESULTS)
set reports [file join $results reports]
file mkdir $reports

set_thread_count 4
source [file join $platform_dir liberty_suppressions.tcl]

# Kit views at the slow corner, cell libraries first so that the session
# works in ps and fF
set vt_tags [expr {[info exists ::env(CPE_VT)] ? $::env(CPE_VT) : {L R}}]
set lib_dir [file join $platform_dir lib NLDM]
foreach tag $vt_tags {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    foreach lib [glob [file join $lib_dir asap7sc7p5t_${group}_${tag}VT_SS_nldm_2*]] {
      read_liberty $lib
    }
  }
}
set sram_masters {fakeram_256x64 fakeregfile_32x46}
foreach macro $sram_masters {
  read_liberty [file join $lib_dir $macro.lib]
}

source [file join $flow_dir vt_cap.tcl]

proc read_physical_views {} {
  global platform_dir vt_tags sram_masters
  read_lef [file join $platform_dir lef asap7_tech_1x_201209.lef]
  foreach tag $vt_tags {
    read_lef [file join $platform_dir lef asap7sc7p5t_28_${tag}_1x_220121a.lef]
  }
  foreach macro $sram_masters {
    read_lef [file join $platform_dir lef $macro.lef]
  }
}

proc load_stage {name} {
  global results
  read_db [file join $results $name.odb]
  read_constraints
}

proc read_constraints {} {
  global flow_dir platform_dir
  # the platform's list, with DFFHQx4 as in synthesis
  set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}]
  read_sdc [file join $flow_dir cardigan_cpe_flow.sdc]
  source [file join $platform_dir setRC.tcl]
}

proc save_stage {name} {
  global results
  write_db [file join $results $name.odb]
}

proc um {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc dbu_to_um {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# Every cell's supply pins on VDD and VSS
proc check_supplies {} {
  set open 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] ni {POWER GROUND}} continue
      if {[$iterm getNet] eq "NULL"} {
        if {$open < 10} {
          puts "unconnected supply: [$inst getName]/[[$iterm getMTerm] getName]"
        }
        incr open
      }
    }
  }
  if {$open} {
    error "$open supply pins are unconnected"
  }
}

# No unconstrained endpoint, unclocked register, missing port delay or loop
proc check_timing_setup {file} {
  check_setup -verbose > $file
  set channel [open $file]
  set text [string trim [read $channel]]
  close $channel
  if {$text ne ""} {
    puts $text
    error "timing setup is incomplete, see $file"
  }
}
