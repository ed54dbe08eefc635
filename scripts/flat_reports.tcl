# Boundary paths and clock arrivals of the flat timing run, for the hand-off; sourced at the end of
# scripts/flat_timing.tcl, in its run, with its corner, libraries, parasitics and functional constraints.
#
# flat_paths_CORNER.rpt: the worst setup and hold path of each boundary group (lane to descriptor partition and back,
# lane and top, top and ports, and the rest), with each lane instance on its own line.
# flat_clock_CORNER.rpt: the arrival at every partition clock pin against its budget, and for each partition instance
# and the top's own logic the earliest and latest flop and SRAM clock pin.
#
# The SRAMs have typical views only. Every figure at an SRAM clock pin, and every path that starts or ends at an SRAM,
# is marked as an estimate. An SRAM clock pin's typical capacitance also loads the clock net that feeds it; the
# flops on such a net are not marked.
# A group without any path, or a level without any pin of a kind, is written as 'none'. What this script can't
# measure stops the run with an error, so that the flat timing fails.

foreach name {corner sram_pins sram_names partition_pins} {
  if {![info exists ::$name]} {
    error "flat_reports: the flat timing run has no $name"
  }
}
set ::reports_root [file dirname [file dirname [file normalize [info script]]]]
set ::reports_dir [file dirname [file normalize $::env(FLAT_REPORT)]]
set ::report_corner $::corner
set ::partition_names {u_lane0 u_lane1 u_lane2 u_lane3 u_desc}
set ::lane_names {u_lane0 u_lane1 u_lane2 u_lane3}

# Owner of a leaf instance or port: a partition instance, the top's own logic, or a port
proc owner_of {name} {
  foreach partition $::partition_names {
    if {[string match $partition/* $name]} {
      return $partition
    }
  }
  return top
}

proc is_sram {cell} {
  foreach pattern $::env(SRAM_MASTERS) {
    if {[string match $pattern [get_property $cell ref_name]]} {
      return 1
    }
  }
  return 0
}

# Register and SRAM instances by owner
array set ::owned {}
foreach owner [concat $::partition_names top] {
  set ::owned($owner) {}
}
foreach cell [all_registers -cells] {
  lappend ::owned([owner_of [get_full_name $cell]]) $cell
}
set sram_cells {}
foreach pin $::sram_pins {
  set cell [get_cells -of_objects $pin]
  set name [get_full_name $cell]
  if {$name ni $sram_cells} {
    lappend sram_cells $name
    lappend ::owned([owner_of $name]) $cell
  }
}
foreach owner [concat $::partition_names top] {
  if {![llength $::owned($owner)]} {
    error "flat_reports: no register or SRAM found in $owner"
  }
}

# The ends of a path that sit on an SRAM: 1 if any
proc path_on_sram {path} {
  foreach end [list [get_property $path startpoint] [get_property $path endpoint]] {
    set cell [get_cells -quiet -of_objects $end]
    if {[llength $cell] && [is_sram $cell]} {
      return 1
    }
  }
  return 0
}

proc clock_name {path property} {
  set clock [get_property $path $property]
  if {$clock eq "" || $clock eq "NULL"} {
    return none
  }
  return [get_name $clock]
}

# Worst path of one kind between two sets of objects; an empty list if there is none
proc worst_path {from to delay} {
  if {![llength $from] || ![llength $to]} {
    return {}
  }
  set paths [find_timing_paths -from $from -to $to -path_delay $delay -group_path_count 1 -sort_by_slack]
  set worst {}
  foreach path $paths {
    if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} {
      set worst $path
    }
  }
  return $worst
}

set ports_in [all_inputs -no_clocks]
set ports_out [all_outputs]
set lanes {}
foreach lane $::lane_names {
  set lanes [concat $lanes $::owned($lane)]
}

# Groups: name, from, to. The specification's five boundary groups come first.
set groups [list \
  [list "lane -> desc" $lanes $::owned(u_desc)] \
  [list "desc -> lane" $::owned(u_desc) $lanes] \
  [list "lane -> top" $lanes $::owned(top)] \
  [list "top -> lane" $::owned(top) $lanes] \
  [list "top -> ports" $::owned(top) $ports_out] \
  [list "ports -> top" $ports_in $::owned(top)] \
  [list "ports -> lane" $ports_in $lanes] \
  [list "lane -> ports" $lanes $ports_out] \
  [list "desc -> top" $::owned(u_desc) $::owned(top)] \
  [list "top -> desc" $::owned(top) $::owned(u_desc)] \
  [list "ports -> desc" $ports_in $::owned(u_desc)] \
  [list "desc -> ports" $::owned(u_desc) $ports_out] \
  [list "ports -> ports" $ports_in $ports_out]]
# Each lane instance against the others, the descriptor partition, the top and the ports
set instance_groups {}
foreach lane $::lane_names {
  set others {}
  foreach other $::lane_names {
    if {$other ne $lane} {
      set others [concat $others $::owned($other)]
    }
  }
  lappend instance_groups [list "$lane -> u_desc" $::owned($lane) $::owned(u_desc)] \
    [list "u_desc -> $lane" $::owned(u_desc) $::owned($lane)] \
    [list "$lane -> top" $::owned($lane) $::owned(top)] \
    [list "top -> $lane" $::owned(top) $::owned($lane)] \
    [list "ports -> $lane" $ports_in $::owned($lane)] \
    [list "$lane -> ports" $::owned($lane) $ports_out] \
    [list "$lane -> other lanes" $::owned($lane) $others]
}

proc path_line {label kind path} {
  if {$path eq ""} {
    return [format "%-24s %-5s none: no constrained path" $label $kind]
  }
  set sram [path_on_sram $path]
  set line [format "%-24s %-5s slack %9.2f check %-8s from %s (%s) to %s (%s)" $label $kind [get_property $path slack] \
    [$path check_role] [get_full_name [get_property $path startpoint]] [clock_name $path startpoint_clock] \
    [get_full_name [get_property $path endpoint]] [clock_name $path endpoint_clock]]
  if {$sram} {
    append line " ESTIMATE: an end at an SRAM, typical view only"
  }
  return $line
}

# A path's start as report_checks takes it: the port, or the register or SRAM that the start pin belongs to
proc start_object {name} {
  set port [get_ports -quiet $name]
  if {[llength $port]} {
    return $port
  }
  return [get_cells -of_objects [get_pins $name]]
}

proc end_object {name} {
  set port [get_ports -quiet $name]
  if {[llength $port]} {
    return $port
  }
  return [get_pins $name]
}

set paths_file $::reports_dir/flat_paths_$::report_corner.rpt
set handle [open $paths_file.tmp w]
puts $handle "flat_paths corner $::report_corner"
puts $handle "# Worst setup (max) and hold (min) path of each boundary group, in ps, from the flat timing run of"
puts $handle "# scripts/flat_timing.tcl: functional mode, propagated clocks, every level's extracted parasitics, one corner."
puts $handle "# lane is the four lane instances, desc the descriptor partition, top the top's own registers, ports the"
puts $handle "# top's ports (inputs without the clocks, outputs). Setup is judged at SS and hold at FF by the flat check;"
puts $handle "# both are listed at both corners here."
puts $handle "\[groups\]"
set worst_paths {}
foreach group $groups {
  lassign $group label from to
  foreach {kind delay} {setup max hold min} {
    set path [worst_path $from $to $delay]
    puts $handle [path_line $label $kind $path]
    if {$path ne ""} {
      lappend worst_paths [list $label $kind $delay [get_full_name [get_property $path startpoint]] \
        [get_full_name [get_property $path endpoint]]]
    }
  }
}
puts $handle "\[instances\]"
foreach group $instance_groups {
  lassign $group label from to
  foreach {kind delay} {setup max hold min} {
    puts $handle [path_line $label $kind [worst_path $from $to $delay]]
  }
}
puts $handle "\[excerpts\]"
close $handle
foreach worst $worst_paths {
  lassign $worst label kind delay start end
  set handle [open $paths_file.tmp a]
  puts $handle "=== $label $kind"
  close $handle
  report_checks -from [start_object $start] -to [end_object $end] -path_delay $delay -group_path_count 1 \
    -format full_clock_expanded -digits 2 >> $paths_file.tmp
}
set handle [open $paths_file.tmp a]
puts $handle "\[end\]"
close $handle

# Clock-pin budgets: the budget file's rows 'pin INSTANCE CORNER BUDGET_PS ...', whose columns a comment line
# '# pin NAME ...' gives. A missing file or an unread line is written into the report, and each pin then has no budget.
proc read_budgets {path} {
  set budgets {}
  set problems {}
  if {![file isfile $path]} {
    return [list {} [list "no budget file at $path"]]
  }
  set handle [open $path]
  set lines [split [read $handle] \n]
  close $handle
  set columns {}
  set number 0
  foreach line $lines {
    incr number
    set words [regexp -all -inline {\S+} $line]
    if {![llength $words]} {
      continue
    }
    if {[string index [lindex $words 0] 0] eq "#"} {
      set words [regexp -all -inline {\S+} [string range [string trimleft $line] 1 end]]
      if {[llength $words] > 1 && [regexp {^[a-z_]+$} [lindex $words 0]]} {
        set upper 1
        foreach word [lrange $words 1 end] {
          if {![regexp {^[A-Z][A-Z0-9_]*$} $word]} {
            set upper 0
          }
        }
        if {$upper} {
          dict set columns [lindex $words 0] [lrange $words 1 end]
        }
      }
      continue
    }
    set kind [lindex $words 0]
    if {![dict exists $columns $kind] || [llength [dict get $columns $kind]] != [llength $words] - 1} {
      lappend problems "unread line $number: $line"
      continue
    }
    if {$kind ne "pin"} {
      continue
    }
    set row {}
    foreach column [dict get $columns $kind] value [lrange $words 1 end] {
      dict set row $column $value
    }
    foreach column {INSTANCE CORNER BUDGET_PS} {
      if {![dict exists $row $column]} {
        lappend problems "line $number: no column $column in the header of 'pin'"
        set row {}
        break
      }
    }
    if {![llength $row]} {
      continue
    }
    if {![string is double -strict [dict get $row BUDGET_PS]]} {
      lappend problems "line $number: budget [dict get $row BUDGET_PS] is no number"
      continue
    }
    set instance [dict get $row INSTANCE]
    regsub {/clk$} $instance {} instance
    set row_corner [string map {SS slow FF fast TT typical} [dict get $row CORNER]]
    dict set budgets $instance $row_corner [dict get $row BUDGET_PS]
  }
  if {![dict exists $columns pin]} {
    lappend problems "no header line '# pin ...' naming the columns"
  }
  return [list $budgets $problems]
}

if {[info exists ::env(CLOCK_BUDGETS)] && $::env(CLOCK_BUDGETS) ne ""} {
  set budget_file $::env(CLOCK_BUDGETS)
} else {
  set budget_file constraints/clock_budgets.txt
}
if {[file pathtype $budget_file] ne "absolute"} {
  set budget_file $::reports_root/$budget_file
}
lassign [read_budgets $budget_file] budgets budget_problems

# Arrivals of the rising edge at a pin, early and late; an empty list where the pin has none
proc arrivals {pin} {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late]} {
    return {}
  }
  return [list $early $late]
}

set clock_file $::reports_dir/flat_clock_$::report_corner.rpt
set handle [open $clock_file.tmp w]
puts $handle "flat_clock corner $::report_corner"
puts $handle "# Clock arrivals in ps from the rising edge at the clock's port, from the flat timing run of scripts/flat_timing.tcl"
puts $handle "# (propagated clocks, every level's extracted parasitics, 5% derates, one corner). Early is the earliest"
puts $handle "# arrival with early derates, late the latest with late derates. ESTIMATE marks a figure at an SRAM clock pin,"
puts $handle "# which rests on the SRAM's typical view."
puts $handle "\[partition_pins\]"
puts $handle "budget_file [file normalize $budget_file]"
foreach problem $budget_problems {
  puts $handle "budget_problem $problem"
}
set pin_arrivals {}
foreach name $::partition_pins {
  set pin [get_pins -quiet $name]
  set instance [file dirname $name]
  if {![llength $pin]} {
    error "flat_reports: no partition clock pin $name"
  }
  set found [arrivals $pin]
  if {![llength $found]} {
    error "flat_reports: no clock arrival at $name"
  }
  lassign $found early late
  dict set pin_arrivals $instance [list $early $late]
  set line [format "clock_pin %-12s early %7.2f late %7.2f" $name $early $late]
  if {[dict exists $budgets $instance $::report_corner]} {
    set budget [dict get $budgets $instance $::report_corner]
    append line [format " budget %7.2f early_off %+7.2f late_off %+7.2f" $budget [expr {$early - $budget}] [expr {$late - $budget}]]
  } else {
    append line " budget none: no row for $instance at $::report_corner in the budget file"
  }
  puts $handle $line
}
foreach instance $::partition_names {
  if {![dict exists $pin_arrivals $instance]} {
    puts $handle "clock_pin $instance/clk none: not among the flat run's partition pins"
  }
}

# Earliest and latest clock pin of each kind at each level, for both clocks
puts $handle "\[levels\]"
foreach clock {clk clk_ring} {
  set pins_by {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set name [get_full_name $pin]
    if {$name in $::sram_names} {
      continue
    }
    dict lappend pins_by "[owner_of $name] flop" $pin
  }
  foreach pin $::sram_pins {
    if {$clock ni [lmap found [get_property $pin clocks] {get_name $found}]} {
      continue
    }
    dict lappend pins_by "[owner_of [get_full_name $pin]] sram" $pin
  }
  foreach level [concat $::partition_names top] {
    foreach kind {flop sram} {
      set label [format "level %-7s %-8s %-4s" $level $clock $kind]
      if {![dict exists $pins_by "$level $kind"]} {
        puts $handle "$label none"
        continue
      }
      set count 0
      set missing 0
      set early_min 1e9
      set late_max -1e9
      foreach pin [dict get $pins_by "$level $kind"] {
        incr count
        set found [arrivals $pin]
        if {![llength $found]} {
          incr missing
          continue
        }
        lassign $found early late
        if {$early < $early_min} { set early_min $early; set early_pin [get_full_name $pin] }
        if {$late > $late_max} { set late_max $late; set late_pin [get_full_name $pin] }
      }
      if {$missing} {
        error "flat_reports: $missing of the $kind clock pins of $level on $clock have no arrival"
      }
      set line [format "%s pins %5d earliest %7.2f at %s latest %7.2f at %s" $label $count $early_min $early_pin $late_max $late_pin]
      if {[dict exists $pin_arrivals $level]} {
        lassign [dict get $pin_arrivals $level] pin_early pin_late
        append line [format " from_pin %7.2f to %7.2f" [expr {$early_min - $pin_early}] [expr {$late_max - $pin_late}]]
      }
      if {$kind eq "sram"} {
        append line " ESTIMATE"
      }
      puts $handle $line
    }
  }
}
puts $handle "\[end\]"
close $handle

file rename -force $paths_file.tmp $paths_file
file rename -force $clock_file.tmp $clock_file
puts "flat_reports: wrote $paths_file and $clock_file"
