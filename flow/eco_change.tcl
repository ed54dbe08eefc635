# Functional ECO on the routed base: the change logic's cells go into the gaps, every cell of the base stays
set ::clock_tree_built 1
source [file dirname [info script]]/load_corners.tcl
source [file dirname [info script]]/route_detail.tcl

# The change's global routes stay below the layer that the top shares over the partition, so that the abstract
# keeps its blockages there. The detailed router gets every layer back, to reach the partition's pins on M6.
proc eco_layers {top} {
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$top -clock $::env(MIN_CLOCK_LAYER)-$top
  set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$top $::env(ROUTING_ADJUSTMENT)
}

proc eco_detailed_route {prefix} {
  eco_layers $::env(MAX_ROUTING_LAYER)
  set result [route_in_detail $prefix]
  eco_layers $::env(ECO_TOP_GLOBAL_LAYER)
  return $result
}

eco_layers $::env(ECO_TOP_GLOBAL_LAYER)
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)

set db [ord::get_db]
set report_dir $build_dir/change
file mkdir $report_dir

# The base as it stands
set base_cells {}
foreach inst [$block getInsts] {
  if {![string match FILLER* [[$inst getMaster] getName]]} {
    dict set base_cells [$inst getName] [list [$inst getPlacementStatus] [$inst getLocation] [[$inst getMaster] getName]]
  }
}
remove_fillers
global_route -start_incremental

# Edits, as flow/eco_edit.py writes them
set eco_nets [dict create]
set eco_cells {}
set eco_touched_nets {}

proc eco_iterm {instance pin} {
  set inst [$::block findInst $instance]
  if {$inst eq "NULL"} {
    error "eco: no instance $instance"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: no pin $instance/$pin"
  }
  return $iterm
}

proc eco_take_net {port instance pin} {
  set net [[eco_iterm $instance $pin] getNet]
  if {$net eq "NULL"} {
    error "eco: $instance/$pin has no net for $port"
  }
  dict set ::eco_nets $port $net
  lappend ::eco_touched_nets $net
}

proc eco_new_net {name db_name} {
  dict set ::eco_nets $name [odb::dbNet_create $::block eco_$db_name]
}

proc eco_new_cell {instance master_name} {
  set master [$::db findMaster $master_name]
  if {$master eq "NULL"} {
    error "eco: no cell $master_name"
  }
  set inst [odb::dbInst_create $::block $master $instance]
  if {$inst eq "NULL"} {
    error "eco: could not make $instance"
  }
  lappend ::eco_cells $inst
}

proc eco_connect {instance pin net_name} {
  [eco_iterm $instance $pin] connect [dict get $::eco_nets $net_name]
}

proc eco_connect_clock {instance pin reference reference_pin} {
  set net [[eco_iterm $reference $reference_pin] getNet]
  [eco_iterm $instance $pin] connect $net
  lappend ::eco_touched_nets $net
}

proc eco_move_pin {instance pin net_name} {
  set iterm [eco_iterm $instance $pin]
  set old [$iterm getNet]
  $iterm disconnect
  $iterm connect [dict get $::eco_nets $net_name]
  if {$old ne "NULL"} {
    lappend ::eco_touched_nets $old
  }
}

set eco_ties 0
proc eco_tie_low {instance pin} {
  set name eco_tie_[incr ::eco_ties]
  eco_new_cell $name $::env(ECO_TIE_LOW)
  set net [odb::dbNet_create $::block ${name}_net]
  dict set ::eco_nets ${name}_net $net
  set iterm [eco_iterm $instance $pin]
  set old [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  [eco_iterm $name [lindex $::env(ECO_TIE_LOW_PIN) 0]] connect $net
  if {$old ne "NULL"} {
    lappend ::eco_touched_nets $old
  }
}

# A gated clock drives its registers through one buffer, as the tree builder built it for the older counters.
proc eco_gate_buffer {gate master} {
  set gated [[eco_iterm $gate GCLK] getNet]
  set name clkbuf_eco_[$gated getName]
  eco_new_cell $name $master
  set net [odb::dbNet_create $::block clknet_eco_[$gated getName]]
  foreach iterm [$gated getITerms] {
    if {[[$iterm getInst] getName] ne $gate} {
      $iterm disconnect
      $iterm connect $net
    }
  }
  [eco_iterm $name A] connect $gated
  [eco_iterm $name Y] connect $net
}

source $::env(ECO_EDITS)

# Cells of the base that the moved pins left without a load, and their nets
proc loads {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

set removed {}
set candidates $eco_touched_nets
while {[llength $candidates]} {
  set next {}
  foreach net $candidates {
    if {[catch {$net getName}] || [loads $net] > 0} {
      continue
    }
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL" || ![dict exists $base_cells [$driver getName]]} {
      continue
    }
    set dead 1
    foreach iterm [$driver getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [loads [$iterm getNet]] > 0} {
        set dead 0
      }
    }
    if {!$dead} {
      continue
    }
    foreach iterm [$driver getITerms] {
      set pin_net [$iterm getNet]
      if {$pin_net ne "NULL" && [$iterm isInputSignal] && [$pin_net getSigType] eq "SIGNAL"} {
        lappend next $pin_net
      }
    }
    lappend removed "[$driver getName] [[$driver getMaster] getName]"
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
  }
  set candidates $next
}
puts "eco: [llength $eco_cells] cells of the change logic, [llength $removed] cells of the base left without a load"

# New cells start at the centre of the placed cells that they connect to, nearest first, then are legalized with
# the base locked.
set unplaced $eco_cells
for {set pass 0} {$pass < 8 && [llength $unplaced]} {incr pass} {
  set left {}
  set placed_now {}
  foreach inst $unplaced {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" && [$net getSigType] ne "CLOCK"} {
        continue
      }
      if {[llength [$net getITerms]] > 40} {
        continue
      }
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if {$other_inst eq $inst || [lsearch -exact $unplaced $other_inst] >= 0} {
          continue
        }
        lassign [$other_inst getLocation] x y
        lappend xs $x
        lappend ys $y
      }
    }
    if {[llength $xs]} {
      lappend placed_now [list $inst [expr {round([tcl::mathop::+ {*}$xs] / [llength $xs])}] [expr {round([tcl::mathop::+ {*}$ys] / [llength $ys])}]]
    } else {
      lappend left $inst
    }
  }
  foreach item $placed_now {
    lassign $item inst x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
  set unplaced $left
}
if {[llength $unplaced]} {
  error "eco: [llength $unplaced] new cells have no placed neighbour"
}

foreach inst [$block getInsts] {
  if {[dict exists $base_cells [$inst getName]]} {
    $inst setPlacementStatus LOCKED
  }
}
global_placement -incremental -density $::env(ECO_PLACE_DENSITY)

# Each new gated clock's buffer and clock gate stand among the registers that they clock, as the tree builder
# would put them, since placement pulls the gate towards its enable's logic.
foreach inst $eco_cells {
  if {![string match clkbuf_eco_* [$inst getName]]} {
    continue
  }
  set xs {}
  set ys {}
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [[$iterm getInst] getLocation] x y
      lappend xs $x
      lappend ys $y
    }
  }
  set x [expr {round([tcl::mathop::+ {*}$xs] / [llength $xs])}]
  set y [expr {round([tcl::mathop::+ {*}$ys] / [llength $ys])}]
  $inst setLocation $x $y
  foreach iterm [[[$inst findITerm A] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      [$iterm getInst] setLocation $x $y
    }
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[dict exists $base_cells [$inst getName]]} {
    $inst setPlacementStatus [lindex [dict get $base_cells [$inst getName]] 0]
  }
}
check_placement

estimate_parasitics -placement
puts "eco: placed, setup [corner_slack slow max] ps at SS, hold [corner_slack slow min] ps at SS and [corner_slack fast min] ps at FF"

# Repair of the change logic alone: the base's cells and the nets that the change does not read are left as they are
set kept_cells {}
foreach inst [$block getInsts] {
  if {[dict exists $base_cells [$inst getName]]} {
    lappend kept_cells [$inst getName]
  }
}
set read_nets {}
foreach net $eco_touched_nets {
  if {![catch {$net getName} name]} {
    dict set read_nets $name 1
  }
}
set kept_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {![string match eco_* [$net getName]] && ![dict exists $read_nets [$net getName]]} {
    lappend kept_nets [$net getName]
  }
}
set_dont_touch [get_cells $kept_cells]
set_dont_touch [get_nets $kept_nets]

# The spare cells and their tie nets keep the mark that the spare stage gave them when the others are released,
# because a later metal-only change and the spare check count on it.
set released_cells [lsearch -all -inline -not -glob $kept_cells spare_*]
set released_nets [lsearch -all -inline -not -regexp $kept_nets {^spare_\d+_(high|low)$}]

# Cells of the base away from their places, which the stage must not leave
proc base_moved {step} {
  set count 0
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {[dict exists $::base_cells $name] && [$inst getLocation] ne [lindex [dict get $::base_cells $name] 1]} {
      incr count
    }
  }
  puts "eco: $count cells of the base away from their places after $step"
}

foreach inst [$block getInsts] {
  if {[dict exists $base_cells [$inst getName]]} {
    $inst setPlacementStatus LOCKED
  }
}
base_moved placement
repair_design
base_moved repair_design
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_cell_moves -skip_last_gasp
base_moved "setup repair"
set_dont_use $::env(HOLD_DONT_USE)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -skip_cell_moves
base_moved "hold repair"
unset_dont_use $::env(HOLD_DONT_USE)
set_dont_use $::env(DONT_USE)
detailed_placement
foreach inst [$block getInsts] {
  if {[dict exists $base_cells [$inst getName]]} {
    $inst setPlacementStatus [lindex [dict get $base_cells [$inst getName]] 0]
  }
}
check_placement
estimate_parasitics -placement
puts "eco: repaired, setup [corner_slack slow max] ps at SS, hold [corner_slack slow min] ps at SS and [corner_slack fast min] ps at FF"

base_moved "second placement"
global_route -end_incremental
lassign [eco_detailed_route $build_dir/8_eco] violations antennas
base_moved routing
extract_parasitics -for_timing -ext_model_file $::env(RC_RULES)
puts "eco: routed, setup [corner_slack slow max] ps at SS, hold [corner_slack slow min] ps at SS and [corner_slack fast min] ps at FF"

# Repair on extracted wires, still of the change logic alone. Sign-off times SS with the wires' highest resistance
# and capacitance, which the flow's one set of rules does not, so the change's paths are repaired to a margin that
# covers that on their longer wires.
proc lock_base {locked} {
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {[dict exists $::base_cells $name]} {
      $inst setPlacementStatus [expr {$locked ? "LOCKED" : [lindex [dict get $::base_cells $name] 0]}]
    }
  }
}

for {set round 1} {$round <= $::env(ECO_REPAIR_ROUNDS)} {incr round} {
  if {[corner_slack slow max] >= $::env(ECO_SETUP_MARGIN) && [corner_slack fast min] >= $::env(ROUTED_HOLD_MARGIN)} {
    break
  }
  lock_base 1
  global_route -start_incremental
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_cell_moves -skip_last_gasp

  set_dont_use $::env(HOLD_DONT_USE)
  repair_timing -hold -hold_margin $::env(ROUTED_HOLD_MARGIN) -skip_cell_moves
  unset_dont_use $::env(HOLD_DONT_USE)
  set_dont_use $::env(DONT_USE)
  detailed_placement
  lock_base 0
  check_placement
  global_route -end_incremental
  lassign [eco_detailed_route $build_dir/8_eco] violations antennas
  base_moved "repair round $round"
  extract_parasitics -for_timing -ext_model_file $::env(RC_RULES)
  puts "eco: repair round $round, setup [corner_slack slow max] ps at SS, hold [corner_slack slow min] ps at SS and [corner_slack fast min] ps at FF"
}

# Cells on paths still short of setup at SS take the SLVT version of the same cell in place, if hold keeps its
# margin through the cell at both corners: the change's own cells up to the change's margin, and where a join
# lengthened a path of the base below the routed margin, the base's cells on it too.
proc worst_slack {kind corner args} {
  set path [lindex [find_timing_paths -path_delay $kind -corner $corner -group_path_count 1 {*}$args] 0]
  return [expr {$path eq "" ? 1e6 : [get_property $path slack]}]
}

proc hold_through {pin} {
  return [expr {min([worst_slack min fast -through $pin], [worst_slack min slow -through $pin])}]
}

unset_dont_touch [get_cells $released_cells]
set swaps {}
set endpoint_names {}
foreach path [find_timing_paths -path_delay max -corner slow -slack_max $::env(ECO_SETUP_MARGIN) -group_path_count 1000 -endpoint_path_count 1] {
  set cells {}
  foreach point [get_property $path points] {
    if {[catch {get_cells -quiet -of_objects [get_property $point pin]} inst]} {
      continue
    }
    if {$inst ne "" && [lsearch -exact $cells [get_full_name $inst]] < 0} {
      lappend cells [get_full_name $inst]
    }
  }
  lappend endpoint_names [list [get_full_name [get_property $path endpoint]] [lreverse $cells]]
}
foreach item $endpoint_names {
  lassign $item endpoint_name cell_names
  set pattern [string map {[ \\[ ] \\]} $endpoint_name]
  set endpoint [get_pins -quiet $pattern]
  if {$endpoint eq ""} {
    set endpoint [get_ports -quiet $pattern]
  }
  if {$endpoint eq ""} {
    error "eco: endpoint $endpoint_name not found"
  }
  foreach base_turn {0 1} {
    set target [expr {$base_turn ? $::env(ROUTED_SETUP_MARGIN) : $::env(ECO_SETUP_MARGIN)}]
    foreach cell_name $cell_names {
      if {[dict exists $base_cells $cell_name] != $base_turn} {
        continue
      }
      set slack [worst_slack max slow -to $endpoint]
      if {$slack >= $target} {
        break
      }
      set inst [get_cells -quiet [string map {[ \\[ ] \\]} $cell_name]]
      if {$inst eq ""} {
        continue
      }
      set master [get_property $inst ref_name]
      if {![regexp {^(.*_ASAP7_75t_)(R|L)$} $master -> stem]} {
        continue
      }
      if {[string match DFF* $master] || [string match SDF* $master] || [string match ICG* $master]} {
        continue
      }
      set output [lindex [get_pins -of_objects $inst -filter "direction == output"] 0]
      if {$output eq ""} {
        continue
      }
      set hold_floor [expr {min($::env(ROUTED_HOLD_MARGIN), [hold_through $output])}]
      replace_cell $inst ${stem}SL
      if {[worst_slack max slow -to $endpoint] > $slack + 0.05 && [hold_through $output] >= $hold_floor} {
        lappend swaps "$cell_name $master ${stem}SL"
      } else {
        replace_cell $inst $master
      }
    }
  }
}
puts "eco: [llength $swaps] cells on short paths took SLVT"
foreach swap $swaps {
  if {[dict exists $base_cells [lindex $swap 0]]} {
    puts "eco: threshold swap of the base $swap"
  }
}
if {[llength $swaps]} {
  lassign [eco_detailed_route $build_dir/8_eco] violations antennas
  extract_parasitics -for_timing -ext_model_file $::env(RC_RULES)
  puts "eco: after the swaps, setup [corner_slack slow max] ps at SS, hold [corner_slack slow min] ps at SS and [corner_slack fast min] ps at FF"
}

# The marks of the repair stay out of the database, so that the fill joins the supplies. The tie nets keep theirs,
# as in the usual flow.
unset_dont_touch [get_nets $released_nets]

# What the ECO did to the base
set added {}
set moved {}
set resized {}
set present [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {![dict exists $base_cells $name]} {
    lappend added "$name $master"
    continue
  }
  dict set present $name 1
  lassign [dict get $base_cells $name] status location base_master
  if {[$inst getLocation] ne $location} {
    lappend moved $name
  }
  if {$master ne $base_master} {
    lappend resized "$name $base_master $master"
  }
}
set gone {}
dict for {name info} $base_cells {
  if {![dict exists $present $name]} {
    lappend gone "$name [lindex $info 2]"
  }
}
foreach {file items} [list added.txt $added removed.txt $gone moved.txt $moved resized.txt $resized] {
  set handle [open $report_dir/$file w]
  puts $handle [join $items \n]
  close $handle
}
set handle [open $build_dir/8_eco.timing w]
puts $handle "cells added [llength $added]"
puts $handle "cells removed [llength $gone]"
puts $handle "cells moved [llength $moved]"
puts $handle "cells resized [llength $resized]"
foreach corner {slow fast} {
  puts $handle "eco setup $corner [corner_slack $corner max]"
  puts $handle "eco hold $corner [corner_slack $corner min]"
}
puts $handle "router violations $violations"
puts $handle "antenna violations $antennas"
close $handle
puts "eco: [llength $added] cells added, [llength $gone] removed, [llength $moved] moved and [llength $resized] resized of the base"

write_db $build_dir/8_eco.odb
write_def $build_dir/8_eco.def

if {$violations > 0 || $antennas > 0} {
  error "eco: $violations router violations and $antennas antenna violations left"
}
if {[llength $moved] > 0} {
  error "eco: cells of the base moved, see $report_dir/moved.txt"
}
