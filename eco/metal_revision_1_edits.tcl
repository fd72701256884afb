# Metal revision 1: bit 0 of the metal revision from its spare high tie

open_pin {u_ingress/g_metal_revision\[0\].g_low.u_tie} L
move_pin spare_revision_tie_0 H {u_ingress/metal_revision\[0\]}
