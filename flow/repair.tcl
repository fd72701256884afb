# Port buffers, electrical repair and tie cells on the placed netlist

source [file join [file dirname [info script]] setup.tcl]
load_stage 5_global_place

estimate_parasitics -placement

buffer_ports
# Slew and capacitance with 15% and 10% in hand: the sign-off extraction
# reads a few long nets slower than the flow's estimates.
repair_design -slew_margin 15 -cap_margin 10
repair_timing -setup -skip_pin_swap
hold_slvt_cap repair
repair_tie_fanout -separation 0 TIELOx1_ASAP7_75t_L/L
repair_tie_fanout -separation 0 TIEHIx1_ASAP7_75t_L/H

global_connect
check_supplies
report_design_area

save_stage 6_repair
