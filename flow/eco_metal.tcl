# Metal-only change on the routed base: spares rewired from a change table, only the changed nets routed again
set ::clock_tree_built 1
source [file dirname [info script]]/load_corners.tcl
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)

set report_dir $build_dir/change
file delete -force $report_dir
file mkdir $report_dir
set allowed_layers $::env(METAL_ECO_LAYERS)
set routing_layers [lsearch -all -inline -glob $allowed_layers M*]
set bottom_layer [lindex $routing_layers 0]
set top_layer [lindex $routing_layers end]

# The base as it stands, fill, decap and taps included
set base_cells {}
foreach inst [$block getInsts] {
  dict set base_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
puts "metal eco: [dict size $base_cells] cells in the base"

# Change table
proc table_error {line message} {
  error "metal eco: $message, in line: $line"
}

proc find_net {name line} {
  if {[string match eco_* $name]} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $::block $name]
      lappend ::new_nets $net
    }
    return $net
  }
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    table_error $line "no net $name"
  }
  if {[regexp {^spare_\d+_(high|low)$} $name]} {
    table_error $line "$name is a spare tie net"
  }
  return $net
}

proc find_iterm {instance pin line} {
  set inst [$::block findInst $instance]
  if {$inst eq "NULL"} {
    table_error $line "no instance $instance"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    table_error $line "no pin $instance/$pin"
  }
  return $iterm
}

proc touch {net} {
  dict set ::changed_nets [$net getName] $net
}

set new_nets {}
set changed_nets {}
set drivers_named {}
set nets_read {}
set used_spares {}
set handle [open $::env(METAL_ECO_TABLE)]
set lines [split [read $handle] \n]
close $handle
foreach line $lines {
  if {[regexp {^\s*(#|$)} $line]} {
    continue
  }
  set fields [regexp -all -inline {\S+} $line]
  switch -- [lindex $fields 0] {
    gate {
      # gate NAME SPARE PIN=NET ...
      lassign $fields kind gate spare
      if {![regexp {^spare_(\d+)_} $spare -> island]} {
        table_error $line "$spare is not a spare"
      }
      if {[dict exists $used_spares $spare]} {
        table_error $line "$spare is used twice"
      }
      set inst [$block findInst $spare]
      if {$inst eq "NULL"} {
        table_error $line "no instance $spare"
      }
      # The spare and its tie nets keep their dont_touch marks, which are lifted only for the reconnection.
      $inst setDoNotTouch 0
      set wanted {}
      foreach pair [lrange $fields 3 end] {
        if {![regexp {^(\w+)=(\S+)$} $pair -> pin net_name]} {
          table_error $line "unreadable pin $pair"
        }
        dict set wanted $pin $net_name
      }
      foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
          continue
        }
        if {![dict exists $wanted $pin]} {
          table_error $line "pin $pin of $spare has no net"
        }
        set old [$iterm getNet]
        if {[$iterm isInputSignal]} {
          if {$old eq "NULL" || ![regexp "^spare_${island}_(high|low)\$" [$old getName]]} {
            table_error $line "$spare/$pin is not on its island's tie net"
          }
          touch $old
          $old setDoNotTouch 0
          $iterm disconnect
          $old setDoNotTouch 1
        } elseif {$old ne "NULL"} {
          table_error $line "$spare/$pin already drives [$old getName]"
        }
        set net [find_net [dict get $wanted $pin] $line]
        if {[$iterm isInputSignal] && ![string match eco_* [$net getName]]} {
          dict set nets_read [$net getName] $line
        }
        $iterm disconnect
        $iterm connect $net
        touch $net
        dict unset wanted $pin
      }
      if {[dict size $wanted]} {
        table_error $line "$spare has no pin [dict keys $wanted]"
      }
      $inst setDoNotTouch 1
      dict set used_spares $spare $gate
    }
    move {
      # move INSTANCE PIN FROM_NET TO_NET
      if {[llength $fields] != 5} {
        table_error $line "a move takes an instance, a pin and two nets"
      }
      lassign $fields kind instance pin from to
      set iterm [find_iterm $instance $pin $line]
      set old [$iterm getNet]
      if {$old eq "NULL" || [$old getName] ne $from} {
        table_error $line "$instance/$pin is not on $from"
      }
      set net [find_net $to $line]
      $iterm disconnect
      $iterm connect $net
      touch $old
      touch $net
    }
    driver {
      # driver NET INSTANCE PIN: the net that a gate reads, known by what drives it
      if {[llength $fields] != 4} {
        table_error $line "a driver takes a net, an instance and a pin"
      }
      lassign $fields kind net_name instance pin
      set net [$block findNet $net_name]
      if {$net eq "NULL"} {
        table_error $line "no net $net_name"
      }
      set iterm [find_iterm $instance $pin $line]
      if {[$iterm getNet] ne $net || ![$iterm isOutputSignal]} {
        table_error $line "$instance/$pin does not drive $net_name"
      }
      dict set drivers_named $net_name 1
    }
    default {
      table_error $line "unknown entry [lindex $fields 0]"
    }
  }
}
if {[dict size $used_spares] == 0} {
  error "metal eco: the change table uses no spare"
}

# Net names come from synthesis, so every net of the base that a gate reads is named with its driver, and a rebuilt
# base whose names moved fails here rather than joining the wrong net.
dict for {name line} $nets_read {
  if {![dict exists $drivers_named $name]} {
    table_error $line "net $name has no driver entry"
  }
}

# Every changed net has one driver and a load
dict for {name net} $changed_nets {
  set drivers 0
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      incr drivers
    } elseif {[$iterm isInputSignal]} {
      incr loads
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      incr drivers
    } else {
      incr loads
    }
  }
  # A tie net may lose its last spare to a change.
  if {$drivers != 1 || ($loads == 0 && ![regexp {^spare_\d+_(high|low)$} $name])} {
    error "metal eco: net $name has $drivers drivers and $loads loads after the change"
  }
}
puts "metal eco: [dict size $used_spares] spares used, [llength $new_nets] new nets, [dict size $changed_nets] nets changed"

# Only the changed nets are routed again. Every other routed net becomes special for the router's run, with its
# wires as fixed shapes, because the router otherwise rips up and moves neighbouring nets too.
dict for {name net} $changed_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

set held {}
set itr [odb::dbWireShapeItr]
set shape [odb::dbShape]
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $changed_nets [$net getName]]} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set swire [odb::dbSWire_create $net ROUTED]
  $itr begin $wire
  while {[$itr next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      lassign [$shape getViaXY] x y
      odb::dbSBox_create $swire $via $x $y NONE
    } else {
      set box [$shape getBox]
      odb::dbSBox_create $swire [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
    }
  }
  $wire detach
  $net setSpecial
  lappend held [list $net $wire]
}
puts "metal eco: [llength $held] routed nets held"

# Global and detailed routing of the changed nets on the allowed layers
set_routing_layers -signal $bottom_layer-$top_layer -clock $bottom_layer-$top_layer
set_global_routing_layer_adjustment $bottom_layer-$top_layer $::env(ROUTING_ADJUSTMENT)
global_route -guide_file $build_dir/8_metal.guide -verbose
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -droute_end_iter $::env(DETAILED_ROUTE_ITERATIONS) -output_drc $build_dir/8_metal.drc -verbose 1
set handle [open $build_dir/8_metal.drc]
set text [read $handle]
close $handle
set violations [regexp -all -line {^\s*violation type} $text]
if {$violations == 0 && [string trim $text] ne ""} {
  error "metal eco: unread lines in the router's violation report"
}

# The held nets get their own wires back
foreach item $held {
  lassign $item net wire
  $net destroySWires
  $net clearSpecial
  $wire attach $net
}

# A test's planted fault
if {[info exists ::env(METAL_ECO_FAULT)]} {
  source $::env(METAL_ECO_FAULT)
}

# Nothing of the base moved, and the new wires are on the allowed layers
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $base_cells $name]} {
    error "metal eco: new cell $name"
  }
  if {[list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]] ne [dict get $base_cells $name]} {
    lappend moved $name
  }
}
if {[llength [$block getInsts]] != [dict size $base_cells]} {
  error "metal eco: [expr {[dict size $base_cells] - [llength [$block getInsts]]}] cells of the base are gone"
}
if {[llength $moved]} {
  error "metal eco: cells of the base moved or resized: [lrange $moved 0 9]"
}

set layer_count {}
set unrouted {}
dict for {name net} $changed_nets {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    lappend unrouted $name
    continue
  }
  $itr begin $wire
  while {[$itr next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [[$shape getVia] getTechVia]
      }
      set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
      foreach box [$via getBoxes] {
        lappend layers [[$box getTechLayer] getName]
      }
    } else {
      set layers [list [[$shape getTechLayer] getName]]
    }
    foreach layer [lsort -unique $layers] {
      dict incr layer_count $layer
      if {$layer ni $allowed_layers && !($layer eq "M1" && [$shape isVia])} {
        error "metal eco: net $name has a shape on $layer"
      }
    }
  }
}
if {[llength $unrouted]} {
  error "metal eco: nets left without wires: $unrouted"
}

# Reports of the change
set handle [open $report_dir/nets.txt w]
puts $handle [join [lsort [dict keys $changed_nets]] \n]
close $handle
set handle [open $report_dir/spares.txt w]
dict for {spare gate} $used_spares {
  set inst [$block findInst $spare]
  lassign [$inst getLocation] x y
  puts $handle [format "%s %s %s %.3f %.3f" $spare [[$inst getMaster] getName] $gate [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}
close $handle

write_db $build_dir/8_metal.odb
write_def $build_dir/8_metal.def
if {$violations > 0} {
  error "metal eco: $violations router violations, see $build_dir/8_metal.drc"
}

# The base's fill stays, so the checker looks at the whole layout once more and any marker fails the change
::drt::check_drc -output_file $build_dir/8_metal_check.drc
set handle [open $build_dir/8_metal_check.drc]
set markers [regexp -all -line {^\s*violation type} [read $handle]]
close $handle
if {$markers > 0} {
  error "metal eco: $markers checker markers, see $build_dir/8_metal_check.drc"
}

write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog $build_dir/final.v

# Timing of the final layout, and of the paths through the used spares
extract_parasitics -for_timing -ext_model_file $::env(RC_RULES)
set handle [open $build_dir/final.timing w]
foreach corner {slow fast} {
  puts $handle "setup $corner [corner_slack $corner max]"
  puts $handle "hold $corner [corner_slack $corner min]"
}
dict for {spare gate} $used_spares {
  set output [get_pins -of_objects [get_cells $spare] -filter "direction == output"]
  foreach {corner kind} {slow max fast min slow min} {
    set path [lindex [find_timing_paths -path_delay $kind -corner $corner -through $output -group_path_count 1] 0]
    puts $handle "spare $spare $gate $kind $corner [format %.1f [get_property $path slack]]"
  }
}
puts $handle "router violations $violations"
puts $handle "checker markers $markers"
foreach layer [lsort [dict keys $layer_count]] {
  puts $handle "shapes $layer [dict get $layer_count $layer]"
}
close $handle
report_tns >> $build_dir/final.timing
report_tns -min >> $build_dir/final.timing
dict for {spare gate} $used_spares {
  set output [get_pins -of_objects [get_cells $spare] -filter "direction == output"]
  report_checks -path_delay max -corner slow -through $output -format full_clock_expanded -fields {cap slew fanout} \
    >> $report_dir/paths.txt
  report_checks -path_delay min -corner fast -through $output -format full_clock_expanded -fields {cap slew fanout} \
    >> $report_dir/paths.txt
}
puts "metal eco: setup [corner_slack slow max] ps at SS, hold [corner_slack slow min] ps at SS and [corner_slack fast min] ps at FF"
