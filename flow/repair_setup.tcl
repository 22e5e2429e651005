# REPAIR ON THE LEGAL PLACEMENT
# Legalizing moves some cells far from where repair left them, so design rules and
# setup are repaired once more on the legal placement, and the new cells legalized.
# Hold waits for the clock tree.
if {[info exists ::env(FLOW_RC_TCL)] && $::env(FLOW_RC_TCL) ne ""} { source $::env(FLOW_RC_TCL) }
estimate_parasitics -placement
repair_design
repair_timing -setup -repair_tns 100
detailed_placement
check_placement
estimate_parasitics -placement
