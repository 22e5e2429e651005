# ONE CORNER, ONE MODE
# A session holds one corner's Liberty and extraction alone, and one mode's constraints. With
# several corners loaded, the model gets the slow corner's clock-to-output at the fast corner too.
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEW_DB)
read_spef $::env(VIEW_SPEF)

# DERATES OF THE CONSTRAINTS
# write_timing_model applies set_timing_derate to its setup and hold arcs but not to its delay
# arcs: clock-to-output and the clock tree paths come out at derate 1 (a session with every
# derate at 1.05 writes the same delays). The derates are recorded here as the constraints set
# them, and the delay arcs are scaled by them below (flow/model_fixes.tcl).
source [file join [file dirname [info script]] model_fixes.tcl]
::model_fixes::record_derates

# CONSTRAINTS
# With timing_view set, the boundary constraints leave out the input driver, whose delay
# the model would otherwise count into every arc from a port.
set ::clock_tree_built 1
set ::timing_view 1
read_sdc $::env(VIEW_SDC)
::model_fixes::stop_recording

# MODEL
write_timing_model -library_name $::env(VIEW_LIBRARY) -cell_name gavelo_bin $::env(VIEW_LIBERTY)
::model_fixes::fix_model $::env(VIEW_LIBERTY)
