# Abstract of a placed partition for the top: LEF and a slow-corner timing view
source [file dirname [info script]]/load.tcl

# Whole layers are blocked, but for the pins' edges, the top's corridors and the M6 supply straps,
# which the top reaches from M7. The corridor blockages themselves come off first, as the top routes there.
foreach obstruction [$block getObstructions] {
  odb::dbObstruction_destroy $obstruction
}
set die [$block getDieArea]
set inset [expr {round($::env(ABSTRACT_PIN_INSET) * $dbu)}]
foreach layer {M1 M2 M3 M4} {
  odb::dbObstruction_create $block [$tech findLayer $layer] [$die xMin] [$die yMin] [$die xMax] [$die yMax]
}
odb::dbObstruction_create $block [$tech findLayer M5] [$die xMin] [expr {[$die yMin] + $inset}] [$die xMax] [expr {[$die yMax] - $inset}]

set height [expr {([$die yMax] - [$die yMin]) / double($dbu)}]
set clearance $::env(ABSTRACT_STRAP_CLEARANCE)
# A strap's offset is its centre line
set strap_half [expr {$::env(PDN_M6_WIDTH) / 2.0}]
set strap_band [expr {2 * $::env(PDN_M6_WIDTH) + $::env(PDN_M6_SPACING)}]
set open {}
for {set y $::env(CORRIDOR_OFFSET)} {$y < $height} {set y [expr {$y + $::env(CORRIDOR_PITCH)}]} {
  lappend open [list $y [expr {$y + $::env(CORRIDOR_HEIGHT)}]]
}
foreach offset $::env(PDN_M6_OFFSETS) {
  for {set y $offset} {$y < $height} {set y [expr {$y + $::env(CORRIDOR_PITCH)}]} {
    lappend open [list [expr {$y - $strap_half - $clearance}] [expr {$y - $strap_half + $strap_band + $clearance}]]
  }
}
set bottom 0.0
foreach band [lsort -real -index 0 $open] {
  lassign $band low high
  if {$low > $bottom} {
    odb::dbObstruction_create $block [$tech findLayer M6] [expr {[$die xMin] + $inset}] [expr {round($bottom * $dbu)}] \
      [expr {[$die xMax] - $inset}] [expr {round(min($low, $height) * $dbu)}]
  }
  set bottom [expr {max($bottom, $high)}]
}
if {$bottom < $height} {
  odb::dbObstruction_create $block [$tech findLayer M6] [expr {[$die xMin] + $inset}] [expr {round($bottom * $dbu)}] \
    [expr {[$die xMax] - $inset}] [$die yMax]
}

# Without bloat, so that the shapes keep the gaps above the straps
write_abstract_lef -bloat_factor 0 $build_dir/${level}_placed.lef
exec $::env(PYTHON) [file dirname [info script]]/abstract_pins.py $build_dir/${level}_placed.lef >@ stdout

write_timing_model -library_name ${level}_slow $build_dir/${level}_placed.lib
