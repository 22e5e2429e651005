# Trial plan of flow/eco_tied_flop.tcl on release 2.1's routed database: each line brings the
# nearest free tied spare flop into use as a copy of the register named, with its output
# unloaded. One register is on the free tree (the input port's ready flop), one behind a
# clock gate (a pixel register of a 2x2 lane).
copy_register u_ingress.px_ready$_DFF_PN0_
copy_register u_bin2.g_lane[2].u_lane.pixel[0]$_DFF_P_
