foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# The upper signal layers over the cell and macro outlines, without the grid and the fill
# cells; with every layer the picture grows past 300 kB.
save_image -width 560 \
  -display_option {Layers/* false} \
  -display_option {Layers/Metal4 true} \
  -display_option {Layers/Metal5 true} \
  -display_option [list "Instances/Physical/Fill cell" false] \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Misc/Instances/Names false} \
  $::env(PICTURE)
