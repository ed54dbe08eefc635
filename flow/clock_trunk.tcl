# Clock trunk of the top
# The root buffer sits at the clk pin in the middle of the north edge. Each partition clock pin gets a branch of its
# own along the north band, a chain of buffers whose length is set for that pin's budget, so the partition pins are
# kept out of the tree builder's balancing. One more branch runs south over the descriptor partition to a tap among
# the top's own registers, and the tree builder builds their leaves from the tap. Every cell and net of the trunk is
# dont_touch once it is wired, so that the tree builder and the repairs leave it as it is.

# Budgets and the flat target
proc trunk_read_budgets {file} {
  set targets {}
  set budgets {}
  set handle [open $file]
  foreach line [split [read $handle] \n] {
    if {[regexp {^target (slow|fast) (-?[0-9.]+)$} $line -> corner value]} {
      dict set targets $corner $value
    } elseif {[regexp {^pin (\S+) (slow|fast) (-?[0-9.]+) (-?[0-9.]+)$} $line -> pin corner budget mean]} {
      dict set budgets $pin $corner $budget
    } elseif {[string trim $line] ne "" && ![string match "#*" $line]} {
      error "clock_trunk: unparsed line in $file: $line"
    }
  }
  close $handle
  return [list $targets $budgets]
}

proc trunk_point {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# One buffer of the trunk, placed with its centre on a point
proc trunk_buffer {name master_name x y input_net} {
  set master [$::trunk_db findMaster $master_name]
  if {$master eq "NULL"} {
    error "clock_trunk: no cell $master_name"
  }
  set inst [odb::dbInst_create $::block $master $name]
  set net [odb::dbNet_create $::block ${name}_net]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input_net
  [$inst findITerm Y] connect $net
  $inst setLocation [expr {round($x - [$master getWidth] / 2.0)}] [expr {round($y - [$master getHeight] / 2.0)}]
  $inst setPlacementStatus PLACED
  lappend ::trunk_insts $inst
  return $net
}

# A chain of buffers from a net, spread evenly from one point to another
proc trunk_chain {prefix count master from_net start end} {
  lassign $start x0 y0
  lassign $end x1 y1
  set net $from_net
  for {set stage 0} {$stage < $count} {incr stage} {
    set share [expr {$count == 1 ? 1.0 : double($stage) / ($count - 1)}]
    set net [trunk_buffer ${prefix}_$stage $master [expr {$x0 + $share * ($x1 - $x0)}] [expr {$y0 + $share * ($y1 - $y0)}] $net]
  }
  return $net
}

# Partition branches, each from the root along the north band to its pin: delay stages packed beside the root, then
# repeaters spread evenly up to the pin. The lanes are mirrored pairs about the root, so the branches to u_lane0 and
# u_lane3, and to u_lane1 and u_lane2, are mirror images.
proc trunk_branch {name iterm count} {
  lassign [trunk_point $iterm] pin_x pin_y
  set side [expr {$pin_x < $::root_x ? -1 : 1}]
  set start [list [expr {$::root_x + $side * 2 * $::dbu_um}] $::band_y]
  set packed [list [expr {$::root_x + $side * 6 * $::dbu_um}] $::band_y]
  if {abs($pin_x - $::root_x) < 4 * $::dbu_um} {
    set start [list [expr {$::root_x + 2 * $::dbu_um}] [expr {$::band_y - 2 * $::dbu_um}]]
    set packed [list [expr {$::root_x + 2 * $::dbu_um}] [expr {$pin_y + 6 * $::dbu_um}]]
    set end [list $pin_x [expr {$pin_y + 2 * $::dbu_um}]]
  } else {
    set end [list $pin_x $::band_y]
  }
  set distance [expr {(abs([lindex $end 0] - [lindex $packed 0]) + abs([lindex $end 1] - [lindex $packed 1])) / double($::dbu_um)}]
  set repeaters [expr {max(1, int(ceil($distance / $::env(CLOCK_REPEATER_SPACING))))}]
  set net $::root_net
  if {$count > 0} {
    set net [trunk_chain clktrunk_${name}_delay $count $::env(CLOCK_TRUNK_BUFFER) $net $start $packed]
  }
  set net [trunk_chain clktrunk_${name}_wire $repeaters $::env(CLOCK_REPEATER) $net \
    [list [expr {[lindex $packed 0] + ([lindex $end 0] - [lindex $packed 0]) / $repeaters}] \
      [expr {[lindex $packed 1] + ([lindex $end 1] - [lindex $packed 1]) / $repeaters}]] $end]
  $iterm connect $net
}

# The trunk's cells and nets, and the net from the port to the root, are dont_touch between edits, so that no step
# of the flow rebuilds them. Left free, the port's net got a root buffer of the tree builder's, 10 ps ahead of ours.
proc trunk_hold {hold} {
  set command [expr {$hold ? "set_dont_touch" : "unset_dont_touch"}]
  set nets [list $::trunk_port_net]
  foreach inst [$::block getInsts] {
    if {[string match clktrunk_* [$inst getName]]} {
      $command [get_cells [$inst getName]]
      set net [[$inst findITerm Y] getNet]
      if {$net ne "NULL" && $net ne $::tap_net} {
        lappend nets $net
      }
    }
  }
  foreach net $nets {
    if {$hold} {
      assign_ndr -ndr $::env(CLOCK_TRUNK_RULE) -net [$net getName]
    }
    $command [get_nets [$net getName]]
  }
}

proc trunk_build {} {
  global block trunk_targets trunk_budgets trunk_db trunk_port trunk_port_net root_x die partition_pins top_sinks
  global band_low band_y centre_low partition_low trunk_insts dbu_um root_net south_net tap_net trunk_stages
  lassign [trunk_read_budgets $::env(CLOCK_BUDGETS)] trunk_targets trunk_budgets
  foreach corner {slow fast} {
    if {![dict exists $trunk_targets $corner]} {
      error "clock_trunk: no flat target at the $corner corner in $::env(CLOCK_BUDGETS)"
    }
  }

  # Root, partition pins and the top's own sinks, by query
  set trunk_db [ord::get_db]
  set trunk_port [$block findBTerm $::env(CLOCK_PORT)]
  if {$trunk_port eq "NULL"} {
    error "clock_trunk: no port $::env(CLOCK_PORT)"
  }
  set trunk_port_net [$trunk_port getNet]
  set port_box [$trunk_port getBBox]
  set root_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
  set die [$block getDieArea]

  set partition_pins {}
  set top_sinks {}
  foreach iterm [$trunk_port_net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
      dict set partition_pins [$inst getName] $iterm
    } else {
      lappend top_sinks $iterm
    }
  }
  dict for {name iterm} $partition_pins {
    foreach corner {slow fast} {
      if {![dict exists $trunk_budgets $name $corner]} {
        error "clock_trunk: no $corner budget for the clock pin of $name"
      }
    }
  }
  if {[dict size $partition_pins] != [dict size $trunk_budgets]} {
    error "clock_trunk: [dict size $partition_pins] partition clock pins on $::env(CLOCK_PORT), [dict size $trunk_budgets] in the budgets"
  }

  # North band: between the highest partition edge and the die's edge
  set band_low [$die yMin]
  set partition_low [$die yMax]
  set centre_low [$die yMax]
  dict for {name iterm} $partition_pins {
    set box [[$iterm getInst] getBBox]
    set band_low [expr {max($band_low, [$box yMax])}]
    set partition_low [expr {min($partition_low, [$box yMin])}]
    if {[$box xMin] <= $root_x && $root_x <= [$box xMax]} {
      set centre_low [expr {min($centre_low, [$box yMin])}]
    }
  }
  set band_y [expr {($band_low + [$die yMax]) / 2}]


  # Routing rule of the trunk's nets: the clock's layers, at twice the spacing
  create_ndr -name $::env(CLOCK_TRUNK_RULE) -spacing *2

  # Root buffer at the pin
  set trunk_insts {}
  set dbu_um [[ord::get_db_tech] getDbUnitsPerMicron]
  foreach iterm [$trunk_port_net getITerms] {
    $iterm disconnect
  }
  set root_net [trunk_buffer clktrunk_root $::env(CLOCK_TRUNK_ROOT) $root_x $band_y $trunk_port_net]

  # South branch: delay stages beside the root, a driver over the descriptor partition, one under it, the tap
  set tap_x 0.0
  set tap_y 0.0
  foreach iterm $top_sinks {
    lassign [trunk_point $iterm] x y
    set tap_x [expr {$tap_x + $x}]
    set tap_y [expr {$tap_y + $y}]
  }
  set tap_x [expr {$tap_x / [llength $top_sinks]}]
  set tap_y [expr {$tap_y / [llength $top_sinks]}]
  set south_net [trunk_buffer clktrunk_south_0 $::env(CLOCK_TRUNK_ROOT) $root_x [expr {$band_low - 8 * $dbu_um}] $root_net]
  set south_net [trunk_buffer clktrunk_south_1 $::env(CLOCK_TRUNK_ROOT) $root_x [expr {$centre_low - 3 * $dbu_um}] $south_net]
  set tap_net [trunk_buffer clktrunk_tap $::env(CLOCK_TRUNK_ROOT) $tap_x $tap_y $south_net]
  foreach iterm $top_sinks {
    $iterm connect $tap_net
  }

  set trunk_stages {}
  dict for {name iterm} $partition_pins {
    dict set trunk_stages $name $::env(CLOCK_BRANCH_STAGES)
    trunk_branch $name $iterm $::env(CLOCK_BRANCH_STAGES)
  }

  trunk_hold 1
  puts "clock_trunk: root at [expr {$root_x / double($dbu_um)}] um, band at [expr {$band_y / double($dbu_um)}] um,\
   tap at [format %.1f [expr {$tap_x / $dbu_um}]] [format %.1f [expr {$tap_y / $dbu_um}]] um for [llength $top_sinks] sinks,\
   [dict size $partition_pins] partition pins"
}

# Latencies at both corners from the worst arrivals over the corners loaded: the late arrival is the slow corner's
# and the early one the fast corner's. Clock paths carry the same 5% derates on every cell and net, so the middle of
# each corner's window is the late arrival over 1.05 and the early one over 0.95.
proc trunk_pin_latency {pin} {
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  return [dict create slow [expr {$late / 1.05}] fast [expr {$early / 0.95}] slow_late $late fast_early $early]
}

proc trunk_register_mean {} {
  set sums {slow 0.0 fast 0.0}
  set count 0
  foreach pin [all_registers -clock $::env(CLOCK_PORT) -rise_clock $::env(CLOCK_PORT) -edge_triggered -clock_pins] {
    if {[[[$::block findInst [get_full_name [get_cells -of_objects $pin]]] getMaster] isBlock]} {
      continue
    }
    set latency [trunk_pin_latency $pin]
    foreach corner {slow fast} {
      dict set sums $corner [expr {[dict get $sums $corner] + [dict get $latency $corner]}]
    }
    incr count
  }
  if {$count == 0} {
    error "clock_trunk: no register on $::env(CLOCK_PORT)"
  }
  return [dict create slow [expr {[dict get $sums slow] / $count}] fast [expr {[dict get $sums fast] / $count}] count $count]
}

# Stage count of a chain that brings its end closest to a budget at both corners
proc trunk_best_count {count start end goal} {
  set best $count
  set best_error 1e9
  for {set candidate 1} {$candidate <= $::env(CLOCK_STAGES_MAX)} {incr candidate} {
    set error 0.0
    foreach corner {slow fast} {
      set stage [expr {([dict get $end $corner] - [dict get $start $corner]) / $count}]
      set predicted [expr {[dict get $end $corner] + ($candidate - $count) * $stage}]
      set error [expr {max($error, abs($predicted - [dict get $goal $corner]))}]
    }
    if {$error < $best_error - 0.5} {
      set best $candidate
      set best_error $error
    }
  }
  return $best
}

proc trunk_remove_chain {prefix} {
  foreach inst [$::block getInsts] {
    if {[string match ${prefix}_* [$inst getName]]} {
      set net [[$inst findITerm Y] getNet]
      odb::dbInst_destroy $inst
      if {$net ne "NULL"} {
        odb::dbNet_destroy $net
      }
    }
  }
}

proc trunk_error {latency goal} {
  set error 0.0
  foreach corner {slow fast} {
    set error [expr {max($error, abs([dict get $latency $corner] - [dict get $goal $corner]))}]
  }
  return $error
}

# Branch lengths for the budgets, then the cell of each branch's last delay stage, on estimated wires. A stage takes
# about 20 ps at SS, so the trim cells, a few ps apart, bring the pins closer than whole stages can.
proc trunk_tune {} {
  global trunk_stages partition_pins trunk_budgets trunk_targets
  # Ideal clocks carry no slew, which makes every stage faster than it will be. With the extraction rules the
  # estimates come within a few ps of the routed tree's extracted latencies, where the wire values alone put the top's
  # registers 32 ps late at SS (run R10).
  set_propagated_clock [all_clocks]
  set_extraction_rules_file $::env(RC_RULES)
  for {set round 0} {$round < 4} {incr round} {
    estimate_parasitics -placement
    set changed 0
    dict for {name iterm} $partition_pins {
      set count [dict get $trunk_stages $name]
      set end [trunk_pin_latency [get_pins $name/$::env(CLOCK_PORT)]]
      set start [trunk_pin_latency [get_pins clktrunk_${name}_delay_0/A]]
      set last [trunk_pin_latency [get_pins clktrunk_${name}_delay_[expr {$count - 1}]/Y]]
      foreach corner {slow fast} {
        dict set start $corner [expr {[dict get $end $corner] - ([dict get $last $corner] - [dict get $start $corner])}]
      }
      set best [trunk_best_count $count $start $end [dict get $trunk_budgets $name]]
      puts [format "clock_trunk: round %d %s %d stages, %.1f ps at SS and %.1f ps at FF against %.1f and %.1f, next %d" \
        $round $name $count [dict get $end slow] [dict get $end fast] [dict get $trunk_budgets $name slow] \
        [dict get $trunk_budgets $name fast] $best]
      if {$best != $count} {
        trunk_hold 0
        trunk_remove_chain clktrunk_${name}_delay
        trunk_remove_chain clktrunk_${name}_wire
        trunk_branch $name $iterm $best
        dict set trunk_stages $name $best
        set changed 1
      }
    }
    if {!$changed} {
      break
    }
    trunk_hold 1
    detailed_placement
  }

  trunk_hold 0
  estimate_parasitics -placement
  dict for {name iterm} $partition_pins {
    set stage [$::block findInst clktrunk_${name}_delay_[expr {[dict get $trunk_stages $name] - 1}]]
    set goal [dict get $trunk_budgets $name]
    set best ""
    foreach cell [concat $::env(CLOCK_TRUNK_BUFFER) $::env(CLOCK_TRIM_BUFFERS)] {
      $stage swapMaster [$::trunk_db findMaster $cell]
      set latency [trunk_pin_latency [get_pins $name/$::env(CLOCK_PORT)]]
      set error [trunk_error $latency $goal]
      if {$best eq "" || $error < $best_error} {
        set best $cell
        set best_error $error
      }
    }
    $stage swapMaster [$::trunk_db findMaster $best]
    set latency [trunk_pin_latency [get_pins $name/$::env(CLOCK_PORT)]]
    puts [format "clock_trunk: %s trimmed with %s, %.1f ps at SS and %.1f ps at FF against %.1f and %.1f" $name $best \
      [dict get $latency slow] [dict get $latency fast] [dict get $goal slow] [dict get $goal fast]]
  }
  trunk_hold 1
  detailed_placement
}

# Delay stages between the root and the south branch, once the tree is built, so that the top's own registers meet
# the flat target. The stages shift every register below the tap alike. A first count is taken from a stage of a
# partition branch, and one more round corrects it from the stages' own delay.
proc trunk_south_chain {count} {
  trunk_hold 0
  trunk_remove_chain clktrunk_delay
  set south [$::block findInst clktrunk_south_0]
  set input [$south findITerm A]
  $input disconnect
  set net $::root_net
  if {$count > 0} {
    lassign [$south getLocation] x y
    set net [trunk_chain clktrunk_delay $count $::env(CLOCK_TRUNK_BUFFER) $::root_net \
      [list [expr {$x + 4 * $::dbu_um}] [expr {$::band_low - 2 * $::dbu_um}]] [list [expr {$x + 4 * $::dbu_um}] [expr {$y + 2 * $::dbu_um}]]]
  }
  $input connect $net
  trunk_hold 1
  detailed_placement
  estimate_parasitics -placement
}

proc trunk_tune_south {} {
  global trunk_targets
  set_extraction_rules_file $::env(RC_RULES)
  estimate_parasitics -placement
  set first [trunk_pin_latency [get_pins clktrunk_u_lane1_delay_0/A]]
  set last [trunk_pin_latency [get_pins clktrunk_u_lane1_delay_0/Y]]
  set stage {}
  foreach corner {slow fast} {
    dict set stage $corner [expr {[dict get $last $corner] - [dict get $first $corner]}]
  }
  set count 0
  for {set round 0} {$round < 3} {incr round} {
    set mean [trunk_register_mean]
    if {$count == 0} {
      set base $mean
    } else {
      foreach corner {slow fast} {
        dict set stage $corner [expr {([dict get $mean $corner] - [dict get $base $corner]) / $count}]
      }
    }
    set best $count
    set best_error [trunk_error $mean $trunk_targets]
    for {set candidate 0} {$candidate <= $::env(CLOCK_STAGES_MAX)} {incr candidate} {
      set predicted {}
      foreach corner {slow fast} {
        dict set predicted $corner [expr {[dict get $mean $corner] + ($candidate - $count) * [dict get $stage $corner]}]
      }
      set error [trunk_error $predicted $trunk_targets]
      if {$error < $best_error - 0.5} {
        set best $candidate
        set best_error $error
      }
    }
    puts [format "clock_trunk: round %d top registers %.1f ps at SS and %.1f ps at FF against the flat target %.1f and %.1f, %d delay stages, next %d" \
      $round [dict get $mean slow] [dict get $mean fast] [dict get $trunk_targets slow] [dict get $trunk_targets fast] $count $best]
    if {$best == $count} {
      break
    }
    set count $best
    trunk_south_chain $count
  }
}

# Partition clock pins and the top's registers against their budgets, to a report of a stage
proc trunk_report {file} {
  lassign [trunk_read_budgets $::env(CLOCK_BUDGETS)] targets budgets
  set handle [open $file w]
  puts $handle "# pin, latency at SS (late, middle) and FF (early, middle) in ps, budgets, largest miss of the middle"
  dict for {name goal} $budgets {
    set latency [trunk_pin_latency [get_pins $name/$::env(CLOCK_PORT)]]
    puts $handle [format "clock_pin %s slow_late %.1f slow %.1f budget %.1f fast_early %.1f fast %.1f budget %.1f off %.1f" \
      $name [dict get $latency slow_late] [dict get $latency slow] [dict get $goal slow] \
      [dict get $latency fast_early] [dict get $latency fast] [dict get $goal fast] [trunk_error $latency $goal]]
  }
  set mean [trunk_register_mean]
  puts $handle [format "top_registers %d mean slow %.1f target %.1f fast %.1f target %.1f" [dict get $mean count] \
    [dict get $mean slow] [dict get $targets slow] [dict get $mean fast] [dict get $targets fast]]
  close $handle
  set handle [open $file]
  puts -nonewline [read $handle]
  close $handle
}
