# Layout picture of a level's placed or routed DEF, for the README
source [file dirname [info script]]/settings.tcl

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
foreach partition $::env(BLACK_BOXES) {
  read_lef $::env(BUILD_ROOT)/$partition/$partition.lef
}
read_def $::env(PICTURE_DEF)

# Supply nets hidden, so that the partitions, macros and cells show
save_image -resolution $::env(PICTURE_RESOLUTION) \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Misc/Instances/Names true} \
  $::env(PICTURE_PNG)
