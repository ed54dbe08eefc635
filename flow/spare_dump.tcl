# Spare cells of a layout database, with their nets, the rows, the blocks and a count of every master
# Coordinates are in database units. The last line counts the records, so that a cut file is seen as one.
read_db $::env(INPUT_DB)
set block [ord::get_db_block]
set dump [open $::env(SPARE_DUMP).tmp w]
set records 0

proc record {args} {
  puts $::dump [join $args \t]
  incr ::records
}

proc box {shape} {
  return [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
}

record spare-dump $::env(INPUT_DB)
record top [$block getName]
record dbu [[ord::get_db_tech] getDbUnitsPerMicron]
record die {*}[box [$block getDieArea]]
record core {*}[box [$block getCoreArea]]

foreach row [$block getRows] {
  record row [$row getName] {*}[box [$row getBBox]] [$row getOrient]
}

# Masters by use, the instances of blocks with their places, and the spare islands
set placed [dict create]
set unplaced [dict create]
set spares {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$inst isPlaced]} {
    dict incr placed $name
  } else {
    dict incr unplaced $name
  }
  if {[$master isBlock]} {
    lassign [$inst getLocation] x y
    record block [$inst getName] $name [$inst getPlacementStatus] {*}[box [$inst getBBox]] $x $y [$inst getOrient]
  }
  if {[string match spare_* [$inst getName]]} {
    lappend spares $inst
  }
}
foreach master [lsort -unique [concat [dict keys $placed] [dict keys $unplaced]]] {
  set lib_master [[ord::get_db] findMaster $master]
  record master $master [$lib_master getType] [$lib_master isFiller] [$lib_master getWidth] [$lib_master getHeight] \
    [expr {[dict exists $placed $master] ? [dict get $placed $master] : 0}] \
    [expr {[dict exists $unplaced $master] ? [dict get $unplaced $master] : 0}]
}

# Spare cells and their signal pins
set nets [dict create]
foreach inst $spares {
  lassign [$inst getLocation] x y
  record cell [$inst getName] [[$inst getMaster] getName] [$inst getPlacementStatus] $x $y [$inst getOrient] \
    {*}[box [$inst getBBox]] [$inst isDoNotTouch]
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || $net eq ""} {
      set net_name -
    } else {
      set net_name [$net getName]
      dict set nets $net_name $net
    }
    record pin [$inst getName] [$mterm getName] [$mterm getIoType] [$mterm getSigType] $net_name
  }
}

# Every net on a spare pin, and every tie net by its name, with all that is on it
foreach net [$block getNets] {
  if {[regexp {^spare_\d+_(high|low)$} [$net getName]]} {
    dict set nets [$net getName] $net
  }
}
foreach net_name [lsort [dict keys $nets]] {
  set net [dict get $nets $net_name]
  record net $net_name [$net getSigType] [$net isDoNotTouch] [$net isSpecial]
  foreach iterm [$net getITerms] {
    set mterm [$iterm getMTerm]
    record term $net_name [[$iterm getInst] getName] [$mterm getName] [$mterm getIoType] [$mterm getSigType]
  }
  foreach bterm [$net getBTerms] {
    record port $net_name [$bterm getName] [$bterm getIoType]
  }
}

puts $dump "end\t$records"
close $dump
file rename -force $::env(SPARE_DUMP).tmp $::env(SPARE_DUMP)
puts "spare dump: [llength $spares] spare cells, [dict size $nets] nets, $records records in $::env(SPARE_DUMP)"
