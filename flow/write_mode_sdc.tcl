foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEW_DB)
read_spef $::env(VIEW_SPEF)

# The port delays count from the routed tree's mean arrival, so the tree is taken as built
# and the reference registers are chosen on the extracted wires.
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)

write_sdc $::env(VIEW_SDC_OUT)
