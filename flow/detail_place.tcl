# Legal placement

source [file join [file dirname [info script]] setup.tcl]
load_stage 6_spares

detailed_placement
optimize_mirroring
check_placement -verbose

save_stage placed
