# Clock tree, timing repair at both corners and legalization
source [file dirname [info script]]/load_corners.tcl

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)

# Clock gates in the tree buffers' threshold voltage. With RVT gates under an SLVT tree, gated branches balanced at
# one corner drift by 10 to 20 ps at the other, early at SS and late at FF, which is the wrong way for port paths.
set db [ord::get_db]
set swaps [dict create {*}$::env(CLOCK_GATE_SWAP)]
set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $swaps $master]} {
    $inst swapMaster [$db findMaster [dict get $swaps $master]]
    incr swapped
  }
}
puts "cts: $swapped clock gates swapped"

# A buffer at every input, so that no port meets logic straight away
buffer_ports -inputs
detailed_placement

# SRAM clock pins come off the clock before the tree and go onto the register tree after it. Left on, the tree
# builder gives them a macro tree of their own, clocked well ahead of the registers around them.
set sram_clocks {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  foreach pattern $::env(SRAM_MASTERS) {
    if {[string match $pattern [$master getName]]} {
      foreach pin $::env(SRAM_CLOCK_PINS) {
        set iterm [$inst findITerm $pin]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
          lappend sram_clocks $iterm [$iterm getNet]
          $iterm disconnect
        }
      }
    }
  }
}
puts "cts: [expr {[llength $sram_clocks] / 2}] SRAM clock pins taken off for the tree"

# The top's trunk comes first, and the tree builder then builds the leaves of the top's own registers from its tap.
if {$::env(CLOCK_TRUNK)} {
  source [file dirname [info script]]/clock_trunk.tcl
  trunk_build
  detailed_placement
  trunk_tune
}

clock_tree_synthesis -buf_list $::env(CTS_BUFFERS) -root_buf $::env(CTS_ROOT_BUFFER) -max_skew $::env(CTS_MAX_SKEW) \
  {*}$::env(CTS_EXTRA_ARGS)

if {$::env(CLOCK_TRUNK)} {
  trunk_tune_south
}

# Leaf nets of the register tree, each with the net it hangs from
proc tree_root {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      return $net
    }
    set net [[$driver findITerm A] getNet]
  }
  return $net
}

set leaves {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set leaf [[$block findITerm [get_full_name $pin]] getNet]
  if {$leaf ne "NULL" && ![dict exists $leaves $leaf]} {
    dict set leaves $leaf [tree_root $leaf]
  }
}

# Each SRAM gets a buffer of its own beside its clock pins, fed from the net above the nearest leaf, so that it
# sits at the depth of the registers without loading their leaf buffer.
set sram_pins {}
foreach {iterm net} $sram_clocks {
  dict lappend sram_pins [$iterm getInst] $iterm $net
}
dict for {sram pins} $sram_pins {
  lassign $pins first net
  set box [$first getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  dict for {leaf root} $leaves {
    if {$root ne $net} {
      continue
    }
    foreach other [$leaf getITerms] {
      if {[$other isOutputSignal]} {
        lassign [[$other getInst] getLocation] leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$best eq "" || $distance < $best_distance} {
          set best [$other getInst]
          set best_distance $distance
        }
      }
    }
  }
  if {$best eq ""} {
    error "cts: no leaf of the register tree for [$sram getName]"
  }

  set name [string map {. _ / _} [$sram getName]]
  set buffer [odb::dbInst_create $block [$best getMaster] clkbuf_sram_$name]
  set clock_net [odb::dbNet_create $block clknet_sram_$name]
  $clock_net setSigType CLOCK
  [$buffer findITerm A] connect [[$best findITerm A] getNet]
  [$buffer findITerm Y] connect $clock_net
  foreach {iterm net} $pins {
    $iterm connect $clock_net
  }
  set column_x [expr {$x < [[$block getDieArea] xCenter] ? [[$sram getBBox] xMax] : [[$sram getBBox] xMin] - [[$best getMaster] getWidth]}]
  $buffer setLocation $column_x $y
  $buffer setPlacementStatus PLACED
  puts "cts: [$sram getName] on [$buffer getName], beside [$best getName]"
}
global_connect
detailed_placement

# Port budgets follow the tree once the SDC is read again
set ::clock_tree_built 1
read_sdc $::env(SDC)

estimate_parasitics -placement
puts "cts: before repair, setup [corner_slack slow max] ps at SS, hold [corner_slack slow min] ps at SS and [corner_slack fast min] ps at FF"

repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
# Hold cells in SLVT: their delay changes least from FF to SS, so a port path's hold fix at FF costs the least setup at SS
set_dont_use $::env(HOLD_DONT_USE)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
unset_dont_use $::env(HOLD_DONT_USE)
set_dont_use $::env(DONT_USE)
detailed_placement
check_placement

estimate_parasitics -placement
set report $build_dir/6_cts.timing
set handle [open $report w]
foreach corner {slow fast} {
  puts $handle "setup $corner [corner_slack $corner max]"
  puts $handle "hold $corner [corner_slack $corner min]"
}
close $handle
report_tns >> $report
report_tns -min >> $report
report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded >> $report
report_checks -path_delay min -corner fast -group_path_count 5 -format full_clock_expanded >> $report
report_design_area >> $report
puts "cts: setup [corner_slack slow max] ps at SS, hold [corner_slack slow min] ps at SS and [corner_slack fast min] ps at FF"

# Insertion delay and skew for the latency budgets
if {$::env(CLOCK_TRUNK)} {
  trunk_report $build_dir/6_cts.clock_pins
}
foreach corner {slow fast} {
  report_clock_latency -corner $corner > $build_dir/6_cts.latency_$corner
  report_clock_skew -corner $corner > $build_dir/6_cts.skew_$corner
  report_clock_latency -corner $corner
  report_clock_skew -corner $corner
}

write_db $build_dir/6_cts.odb
write_def $build_dir/6_cts.def
