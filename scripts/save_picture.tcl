foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Outlines of cells and macros, and the ports; layer shapes would cover the cells and
# make a large file.
save_image -width 640 \
  -display_option {Layers/* false} \
  -display_option {Misc/Instances/Names false} \
  $::env(PICTURE)
