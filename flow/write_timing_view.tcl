# ONE CORNER
# A session holds one corner's Liberty and extraction alone. With several corners loaded,
# the model gets the slow corner's clock-to-output at the fast corner too.
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEW_DB)
read_spef $::env(VIEW_SPEF)

# CONSTRAINTS
# With timing_view set, the boundary constraints leave out the input driver, whose delay
# the model would otherwise count into every arc from a port.
set ::clock_tree_built 1
set ::timing_view 1
read_sdc $::env(VIEW_SDC)

# MODEL
write_timing_model -library_name $::env(VIEW_LIBRARY) -cell_name gavelo_bin $::env(VIEW_LIBERTY)
