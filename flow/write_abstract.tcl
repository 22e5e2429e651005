read_db $::env(VIEW_DB)

# Every layer that the block uses is closed over the whole die, so the chip reaches it only
# at its pins: the signal pins at the edges and the TopMetal2 supply taps.
write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
