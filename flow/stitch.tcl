# Scan chains by location, one clock to a chain
source [file dirname [info script]]/load.tcl

proc output_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Clock root of a flop: back through clock gates, buffers and inverters to a port
proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [output_iterm $net]
    if {$driver eq ""} {
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return "[$inst getName]/[[$driver getMTerm] getName]"
    }
  }
  error "stitch: no clock root for [[$iterm getInst] getName]"
}

proc net_of {block iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_[[$iterm getInst] getName]"]
    $iterm connect $net
  }
  return $net
}

# Scan flops by clock and edge
set groups {}
set total 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^(SDFH|SDFL)} $master -> edge]} {
    continue
  }
  set key [list [clock_root [$inst findITerm CLK]] $edge]
  lassign [$inst getLocation] x y
  dict lappend groups $key [list $inst $x $y]
  incr total
}
if {$total == 0} {
  error "stitch: no scan flops"
}

# Free scan ports: those not already joined to a partition's chain, also through port buffers
proc reaches_block {net} {
  set queue [list $net]
  for {set visited 0} {[llength $queue] > 0 && $visited < 64} {incr visited} {
    set queue [lassign $queue current]
    foreach iterm [$current getITerms] {
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock]} {
        return 1
      }
      if {[$iterm isInputSignal] && [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend queue $output
        }
      }
    }
  }
  return 0
}

set pairs {}
foreach bterm [$block getBTerms] {
  if {![regexp "^$::env(SCAN_IN)\\\[(\[0-9\]+)\\\]\$" [$bterm getName] -> index]} {
    continue
  }
  set net [$bterm getNet]
  if {$net eq "NULL" || ![reaches_block $net]} {
    lappend pairs $index
  }
}
set pairs [lsort -integer $pairs]
if {[llength $pairs] != $::env(SCAN_CHAINS)} {
  error "stitch: [llength $pairs] free scan port pairs, $::env(SCAN_CHAINS) chains expected"
}

# Chains for each group in proportion to its flops
set shares {}
set given 0
dict for {key flops} $groups {
  set count [expr {max(1, int(round($::env(SCAN_CHAINS) * [llength $flops] / double($total))))}]
  dict set shares $key $count
  incr given $count
}
set largest [lindex [lsort -stride 2 -index 1 -integer -decreasing $shares] 0]
dict incr shares $largest [expr {$::env(SCAN_CHAINS) - $given}]

# Strips by x, each run down its west half and up its east half
# The clock with the most flops takes the first ports, so the top's ring-clock chain is its last (107), as its
# constraints assume.
set report [open $build_dir/5_2_stitch.chains w]
set chain 0
set ranked {}
dict for {key flops} $groups {
  lappend ranked [list [llength $flops] $key]
}
foreach item [lsort -integer -decreasing -index 0 $ranked] {
  set key [lindex $item 1]
  set flops [dict get $groups $key]
  set count [dict get $shares $key]
  if {$count < 1} {
    error "stitch: no chain left for clock [lindex $key 0]"
  }
  set flops [lsort -integer -index 1 $flops]
  set length [expr {int(ceil([llength $flops] / double($count)))}]
  # A chain over the limit is still stitched, so that placement goes on, and the floorplan check fails on it.
  if {$length > $::env(SCAN_MAX_LENGTH)} {
    puts "stitch: WARNING $length flops a chain on clock [lindex $key 0], over $::env(SCAN_MAX_LENGTH)"
  }
  for {set strip 0} {$strip < $count} {incr strip} {
    set members [lrange $flops [expr {$strip * $length}] [expr {($strip + 1) * $length - 1}]]
    set half [expr {[llength $members] / 2}]
    set order [concat [lsort -integer -decreasing -index 2 [lrange $members 0 [expr {$half - 1}]]] \
                      [lsort -integer -index 2 [lrange $members $half end]]]
    set index [lindex $pairs $chain]
    set scan_in [$block findBTerm "$::env(SCAN_IN)\[$index\]"]
    set scan_out [$block findBTerm "$::env(SCAN_OUT)\[$index\]"]

    set previous [$scan_in getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_in_net_$index"]
      $scan_in connect $previous
    }
    foreach member $order {
      set inst [lindex $member 0]
      [$inst findITerm SI] connect $previous
      set previous [net_of $block [$inst findITerm QN]]
    }

    # The port leaves its tie cell, and any buffer behind it, for the last flop
    set old [$scan_out getNet]
    $scan_out disconnect
    $scan_out connect $previous
    while {$old ne "NULL" && [llength [$old getBTerms]] == 0} {
      set loads 0
      set driver ""
      foreach iterm [$old getITerms] {
        if {[$iterm isInputSignal]} {
          incr loads
        } elseif {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$loads > 0} {
        break
      }
      odb::dbNet_destroy $old
      set old NULL
      if {$driver ne "" && [regexp {^(TIE|BUF|INV|HB)} [[$driver getMaster] getName]]} {
        set input [$driver findITerm A]
        if {$input ne "NULL"} {
          set old [$input getNet]
        }
        odb::dbInst_destroy $driver
      }
    }
    puts $report "chain $index clock [lindex $key 0] edge [lindex $key 1] length [llength $order]"
    incr chain
  }
}
close $report
puts "stitch: $total flops in $chain chains"

write_db $build_dir/5_2_stitch.odb
write_def $build_dir/5_2_stitch.def
