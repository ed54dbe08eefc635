# Setup ECO on the routed level: buffers swapped on paths still short of setup at SS
set ::clock_tree_built 1
source [file dirname [info script]]/load_corners.tcl
source [file dirname [info script]]/route_detail.tcl

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTING_ADJUSTMENT)
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)

extract_parasitics -for_timing -ext_model_file $::env(RC_RULES)
puts "eco: routed, setup [corner_slack slow max] ps at SS, hold [corner_slack slow min] ps at SS and [corner_slack fast min] ps at FF"

# Worst slack of the paths that the arguments select, in ps; none counts as met
proc worst_slack {kind corner args} {
  if {[catch {find_timing_paths -path_delay $kind -corner $corner -group_path_count 1 {*}$args} paths]} {
    return 1e6
  }
  set path [lindex $paths 0]
  return [expr {$path eq "" ? 1e6 : [get_property $path slack]}]
}

proc hold_through {pin} {
  return [expr {min([worst_slack min fast -through $pin], [worst_slack min slow -through $pin])}]
}

# The chain of buffers that drives an endpoint, by the input with the worst slack of the given kind
proc buffer_chain {endpoint_name kind corner} {
  set endpoint [get_pins $endpoint_name]

  # A port register with a synchronous reset has a gate ahead of its D pin, and its hold buffers sit behind that
  # gate, so the walk goes on through up to ECO_GATES_PER_PATH gates, and any inverters.
  set pin_names {}
  set gates 0
  set iterm [$::block findITerm $endpoint_name]
  while {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
    set driver "NULL"
    foreach other [[$iterm getNet] getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      }
    }
    if {$driver eq "NULL"} {
      break
    }
    if {[string match BUF* [[[$driver getInst] getMaster] getName]]} {
      lappend pin_names [$driver getName]
      set iterm [[$driver getInst] findITerm A]
      continue
    }
    if {$gates >= $::env(ECO_GATES_PER_PATH)} {
      break
    }
    # Inverter pairs from repair stand among the hold buffers and count as no gate
    if {![string match INV* [[[$driver getInst] getMaster] getName]]} {
      incr gates
    }
    set iterm "NULL"
    set input_slack 1e6
    foreach input [[$driver getInst] getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL" && [[$input getNet] getSigType] eq "SIGNAL"} {
        set pin [get_pins -quiet [$input getName]]
        if {$pin ne ""} {
          set through [worst_slack $kind $corner -through $pin -to $endpoint]
          if {$through < $input_slack} {
            set iterm $input
            set input_slack $through
          }
        }
      }
    }
  }
  return $pin_names
}

# The port paths' windows are a few ps wide, so hold repair's buffers leave setup short by a few ps and the
# repair rounds undo each other. A buffer on such a path swapped for another drive or threshold voltage moves the
# SS delay three to five times as far as the FF delay. Each swap must improve the endpoint at SS, keep hold at both
# corners at its margin through the cell, and keep every other path through the cell above the endpoint's slack.
set setup_margin $::env(SETUP_ECO_MARGIN)
set hold_margin $::env(ROUTED_HOLD_MARGIN)
set swapped {}
set unmet {}
set endpoint_names {}
foreach path [find_timing_paths -path_delay max -corner slow -slack_max $setup_margin -group_path_count 100000 -endpoint_path_count 1] {
  lappend endpoint_names [get_full_name [get_property $path endpoint]]
}
foreach endpoint_name $endpoint_names {
  set endpoint [get_pins $endpoint_name]
  for {set step 0} {$step < $::env(ECO_SWAPS_PER_ENDPOINT)} {incr step} {
    set slack [worst_slack max slow -to $endpoint]
    if {$slack >= $setup_margin} {
      break
    }

    set pin_names [buffer_chain $endpoint_name max slow]
    set best ""
    set best_slack $slack
    foreach pin_name $pin_names {
      set pin [get_pins -quiet $pin_name]
      if {$pin eq "" || [get_property $pin direction] ne "output"} {
        continue
      }
      set inst [get_cells -of_objects $pin]
      set master [get_property $inst ref_name]
      if {![string match BUF* $master]} {
        continue
      }
      set hold_floor [expr {min($hold_margin, [hold_through $pin])}]
      foreach candidate $::env(ECO_BUFFERS) {
        if {$candidate eq $master} {
          continue
        }
        replace_cell $inst $candidate
        set new_slack [worst_slack max slow -to $endpoint]
        if {$new_slack > $best_slack + 0.05 && [hold_through $pin] >= $hold_floor
          && [worst_slack max slow -through $pin] >= min($new_slack, $setup_margin)} {
          set best [list $inst $candidate $master]
          set best_slack $new_slack
        }
        replace_cell $inst $master
      }
    }
    if {$best eq ""} {
      break
    }
    lassign $best inst candidate master
    replace_cell $inst $candidate
    lappend swapped "[get_full_name $inst] $master $candidate"
  }
  set slack [worst_slack max slow -to $endpoint]
  if {$slack < $setup_margin} {
    lappend unmet "[get_full_name $endpoint] [format %.1f $slack]"
  }
}
puts "eco: [llength $swapped] buffers swapped, [llength $unmet] endpoints still under the $setup_margin ps margin"
foreach swap $swapped {
  puts "eco: swapped $swap"
}
foreach endpoint $unmet {
  puts "eco: short $endpoint ps"
}

# Hold walk: the same swaps on paths under the hold margin at FF, where hold repair found no room for a buffer
# because setup at SS has too little slack for one. A swap must raise the endpoint's hold at both corners and keep
# setup at SS through the cell at the setup margin, or where it was if it was below.
set hold_names {}
foreach path [find_timing_paths -path_delay min -corner fast -slack_max $hold_margin -group_path_count 100000 -endpoint_path_count 1] {
  lappend hold_names [get_full_name [get_property $path endpoint]]
}
set hold_unmet {}
foreach endpoint_name $hold_names {
  set endpoint [get_pins $endpoint_name]
  for {set step 0} {$step < $::env(ECO_SWAPS_PER_ENDPOINT)} {incr step} {
    set slack [hold_through $endpoint]
    if {$slack >= $hold_margin} {
      break
    }
    set best ""
    set best_slack $slack
    foreach pin_name [buffer_chain $endpoint_name min fast] {
      set pin [get_pins -quiet $pin_name]
      if {$pin eq "" || [get_property $pin direction] ne "output"} {
        continue
      }
      set inst [get_cells -of_objects $pin]
      set master [get_property $inst ref_name]
      if {![string match BUF* $master]} {
        continue
      }
      set setup_floor [expr {min($setup_margin, [worst_slack max slow -through $pin])}]
      set hold_floor [expr {min($hold_margin, [hold_through $pin])}]
      foreach candidate $::env(ECO_BUFFERS) {
        if {$candidate eq $master} {
          continue
        }
        replace_cell $inst $candidate
        set new_slack [hold_through $endpoint]
        if {$new_slack > $best_slack + 0.05 && [worst_slack max slow -through $pin] >= $setup_floor
          && [hold_through $pin] >= min($new_slack, $hold_floor)} {
          set best [list $inst $candidate $master]
          set best_slack $new_slack
        }
        replace_cell $inst $master
      }
    }
    if {$best eq ""} {
      break
    }
    lassign $best inst candidate master
    replace_cell $inst $candidate
    lappend swapped "[get_full_name $inst] $master $candidate"
  }
  set slack [hold_through $endpoint]
  if {$slack < $hold_margin} {
    lappend hold_unmet "[get_full_name $endpoint] [format %.1f $slack]"
  }
}
puts "eco: [llength $hold_names] endpoints under the $hold_margin ps hold margin, [llength $hold_unmet] still under it"
foreach endpoint $hold_unmet {
  puts "eco: hold short $endpoint ps"
}

# Legal places and routes for the swapped cells
set violations 0
set antennas 0
if {[llength $swapped]} {
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental
  check_placement
  lassign [route_in_detail $build_dir/7_eco] violations antennas
  extract_parasitics -for_timing -ext_model_file $::env(RC_RULES)
}

set report $build_dir/7_eco.timing
set handle [open $report w]
puts $handle "swapped [llength $swapped]"
foreach corner {slow fast} {
  puts $handle "eco setup $corner [corner_slack $corner max]"
  puts $handle "eco hold $corner [corner_slack $corner min]"
}
puts $handle "router violations $violations"
puts $handle "antenna violations $antennas"
foreach swap $swapped {
  puts $handle "swapped $swap"
}
close $handle
puts "eco: final, setup [corner_slack slow max] ps at SS, hold [corner_slack slow min] ps at SS and [corner_slack fast min] ps at FF"

write_db $build_dir/7_eco.odb
write_def $build_dir/7_eco.def

if {$violations > 0 || $antennas > 0} {
  error "eco: $violations router violations and $antennas antenna violations left"
}
