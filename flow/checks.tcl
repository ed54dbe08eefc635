# Checks that stop the flow
source [file dirname [info script]]/load.tcl

set report [open $::env(REPORT) w]
set failed {}

proc verdict {name count detail} {
  global report failed
  set result [expr {$count == 0 ? "PASS" : "FAIL"}]
  puts $report "$name: $result $count $detail"
  puts "checks: $name: $result $count $detail"
  if {$count != 0} {
    lappend failed $name
  }
}

# Unconstrained endpoints
if {[catch {tee -variable text -quiet {check_setup -verbose -unconstrained_endpoints}} message]} {
  verdict unconstrained_endpoints 1 "check_setup did not run: $message"
} elseif {[regexp {There (?:are|is) (\d+) unconstrained endpoint} $text -> count]} {
  verdict unconstrained_endpoints $count "such as [lindex [split [string trim $text] \n] 1]"
} elseif {[string trim $text] ne ""} {
  verdict unconstrained_endpoints 1 "unread output: [lindex [split [string trim $text] \n] 0]"
} else {
  verdict unconstrained_endpoints 0 ""
}

# Constraints that match nothing: each pattern of each query is tried alone
set ::empty_queries {}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename ::$command ::checks_$command
  proc ::$command {args} [string map [list COMMAND $command] {
    set options {}
    set patterns {}
    set whole 0
    for {set i 0} {$i < [llength $args]} {incr i} {
      set word [lindex $args $i]
      if {$word in {-of_objects -filter -hsc}} {
        set whole 1
        lappend options $word [lindex $args [incr i]]
      } elseif {[string match -* $word]} {
        lappend options $word
      } else {
        lappend patterns {*}$word
      }
    }
    set result [uplevel 1 [list ::checks_COMMAND -quiet {*}$args]]
    if {$whole || [llength $patterns] == 0} {
      if {[llength $result] == 0} {
        lappend ::empty_queries "COMMAND $args"
      }
    } else {
      foreach pattern $patterns {
        if {[llength [uplevel 1 [list ::checks_COMMAND -quiet {*}$options $pattern]]] == 0} {
          lappend ::empty_queries "COMMAND $pattern"
        }
      }
    }
    return $result
  }]
}
read_sdc $::env(SDC)
verdict empty_constraints [llength $::empty_queries] [lrange $::empty_queries 0 4]

# Macros
proc overlap_area {a b} {
  set width [expr {min([$a xMax], [$b xMax]) - max([$a xMin], [$b xMin])}]
  set height [expr {min([$a yMax], [$b yMax]) - max([$a yMin], [$b yMin])}]
  return [expr {$width > 0 && $height > 0 ? double($width) * $height : 0}]
}

set core [$block getCoreArea]
set die [$block getDieArea]
set macros {}
set faults {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
if {[llength $macros] == 0} {
  lappend faults "no macros"
}
if {$level eq "rxu_top"} {
  set expected_orient [dict create {*}$::env(PARTITION_ORIENT)]
  set pitch_x $::env(PARTITION_PITCH_X)
  set pitch_y $::env(PARTITION_PITCH_Y)
} else {
  set expected_orient {}
  foreach side {WEST EAST} {
    foreach inst $macros {
      foreach pattern $::env(MACRO_$side) {
        if {[string match $pattern [$inst getName]]} {
          dict set expected_orient [$inst getName] $::env(MACRO_ORIENT_$side)
        }
      }
    }
  }
  set pitch_x 0
  set pitch_y $::env(MACRO_PITCH_Y)
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED}} {
    lappend faults "$name not fixed ([$inst getPlacementStatus])"
  }
  if {![dict exists $expected_orient $name] || [$inst getOrient] ne [dict get $expected_orient $name]} {
    lappend faults "$name orientation [$inst getOrient]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend faults "$name outside the core"
  }
  set y_steps [expr {([$box yMin] - [$die yMin]) / ($pitch_y * $dbu)}]
  if {abs($y_steps - round($y_steps)) > 1e-6} {
    lappend faults "$name off the y pitch of $pitch_y um"
  }
  if {$pitch_x > 0} {
    set x_steps [expr {([$box xMin] - [$die xMin]) / ($pitch_x * $dbu)}]
    if {abs($x_steps - round($x_steps)) > 1e-6} {
      lappend faults "$name off the x pitch of $pitch_x um"
    }
  } elseif {[$box xMin] != [$core xMin] && [$box xMax] != [$core xMax]} {
    lappend faults "$name not flush with a core edge"
  }
  foreach other $macros {
    if {$other ne $inst && [$other getName] > $name && [overlap_area $box [$other getBBox]] > 0} {
      lappend faults "$name overlaps [$other getName]"
    }
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
    continue
  }
  foreach macro $macros {
    if {[overlap_area [$inst getBBox] [$macro getBBox]] > 0} {
      lappend faults "[$inst getName] on [$macro getName]"
    }
  }
}
verdict illegal_macros [llength $faults] [lrange $faults 0 4]

# Supplies
set faults {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type || ![$net isSpecial]} {
      lappend faults "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
# The grid check warns of each shape or instance that it cannot reach, and writes its error file only then.
foreach supply {VDD VSS} {
  set net [$block findNet $supply]
  set error_file $build_dir/checks_$supply.rpt
  file delete $error_file
  if {$net eq "NULL" || [llength [$net getSWires]] == 0} {
    lappend faults "$supply has no grid"
  } elseif {[catch {tee -variable text -quiet [list check_power_grid -net $supply -error_file $error_file]} message]} {
    lappend faults "$supply grid: $message"
  } else {
    set cut_off [regexp -all -line {Unconnected (shape|instance)} $text]
    if {$cut_off > 0 || [file exists $error_file]} {
      lappend faults "$supply grid: $cut_off unconnected shapes or instances, such as [lindex [regexp -inline -line {Unconnected .*} $text] 0]"
    }
  }
}
verdict unconnected_supplies [llength $faults] [lrange $faults 0 4]

close $report
if {[llength $failed] > 0} {
  error "checks failed: $failed"
}
