# Top outline: the row of partitions, 1.6:1, channels under 12 um

proc snap {value pitch} {
  return [expr {ceil($value / $pitch - 1e-9) * $pitch}]
}

set partition_size {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    dict set partition_size [$inst getName] [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
  }
}
lassign [dict get $partition_size u_lane0] lane_width lane_height
lassign [dict get $partition_size u_desc] desc_width desc_height
set pitch_x $::env(PARTITION_PITCH_X)
set pitch_y $::env(PARTITION_PITCH_Y)
set channel $::env(TOP_CHANNEL)
set centre_width [expr {max($::env(TOP_CENTRE_WIDTH), $desc_width)}]

# West to east
set x [snap $::env(TOP_WEST_MARGIN) $pitch_x]
set column_x {}
foreach column $::env(PARTITIONS) {
  set x [snap $x $pitch_x]
  dict set column_x $column $x
  set x [expr {$x + ($column eq "centre" ? $centre_width : $lane_width) + $channel}]
}
set width [snap $x $::env(SITE_WIDTH)]
set height [expr {round($width / $::env(ASPECT_RATIO) / $::env(MACRO_PITCH_Y)) * $::env(MACRO_PITCH_Y)}]

# North to south; the descriptor partition keeps the lanes' corridor heights
set lane_y [expr {floor(($height - $::env(TOP_NORTH_MARGIN) - $lane_height) / $pitch_y) * $pitch_y}]
set desc_target [expr {$lane_y + $lane_height - $::env(TOP_STRIP) - $desc_height}]
set steps [expr {ceil(($lane_y - $desc_target) / $::env(CORRIDOR_PITCH) - 1e-9)}]
set desc_y [expr {$lane_y - $steps * $::env(CORRIDOR_PITCH)}]
set desc_x [snap [expr {[dict get $column_x centre] + ($centre_width - $desc_width) / 2.0}] $pitch_x]
if {$lane_y < 0 || $desc_y < 0} {
  error "top outline: $width x $height um leaves no room for the partitions"
}

set partition_place {}
foreach {name orient} $::env(PARTITION_ORIENT) {
  if {$name eq "u_desc"} {
    dict set partition_place $name [list $desc_x $desc_y $orient]
  } else {
    dict set partition_place $name [list [dict get $column_x $name] $lane_y $orient]
  }
}
puts "top outline: crossbar band [format %.1f $desc_y] um high below the descriptor partition"
