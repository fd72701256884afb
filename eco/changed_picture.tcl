# Changed nets and used spares of a metal change, as boxes for the picture

set final_dir $::env(CPE_ECO_FINAL)
read_db [file join $final_dir final.odb]
set block [ord::get_db_block]

set changed {}
set listing [open [file join $::env(CPE_ECO_WORK) changed_nets.txt]]
foreach line [split [read $listing] \n] {
  set name [lindex [string trim $line] 0]
  if {$name eq "" || [string index $name 0] eq "#"} continue
  lappend changed $name
}
close $listing
if {[llength $changed] == 0} {
  puts "FAIL changed_picture: no changed nets listed"
  exit 1
}

set boxes [open [file join $final_dir changed_boxes.tsv] w]
puts $boxes "dbu\t[$block getDefUnits]"
set die [$block getDieArea]
puts $boxes "die\t[$die xMin]\t[$die yMin]\t[$die xMax]\t[$die yMax]"
set shape_count 0
set path [odb::new_dbWirePath]
set path_shape [odb::new_dbWirePathShape]
set paths [odb::new_dbWirePathItr]
set cells {}
# Database names carry escapes that the list leaves out
set by_name [dict create]
foreach net [$block getNets] {
  dict set by_name [string map {\\ {}} [$net getName]] $net
}
foreach name $changed {
  set net [expr {[dict exists $by_name $name] ? [dict get $by_name $name] : "NULL"}]
  if {$net eq "NULL"} {
    puts "FAIL changed_picture: no net $name in the final database"
    exit 1
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    $paths begin $wire
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        puts $boxes "wire\t[$shape xMin]\t[$shape yMin]\t[$shape xMax]\t[$shape yMax]"
        incr shape_count
      }
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match spare_* [$inst getName]]} {
      dict set cells [$inst getName] [$inst getBBox]
    }
  }
}
dict for {name box} $cells {
  puts $boxes "spare\t[$box xMin]\t[$box yMin]\t[$box xMax]\t[$box yMax]"
}
close $boxes
puts "changed_picture: [llength $changed] nets, $shape_count wire shapes, [dict size $cells] spares"
