# Flat timing of the whole design at one corner, with every level's extracted parasitics
source [file dirname [file dirname [file normalize [info script]]]]/flow/settings.tcl

# The top's parasitics, extracted from its final database
if {$::env(FLAT_STEP) eq "spef"} {
  read_db $::env(INPUT_DB)
  extract_parasitics -ext_model_file $::env(RC_RULES)
  write_spef $::env(TOP_SPEF)
  exit
}

set corner $::env(FLAT_CORNER)
if {$corner ni {slow fast}} {
  error "flat_timing: unknown corner $corner"
}
set root $::env(BUILD_ROOT)
set report_file $::env(FLAT_REPORT)

# Partition settings that the top's own settings file lacks
proc partition_setting {partition name} {
  set handle [open $::flow_dir/settings/$partition.mk]
  set text [read $handle]
  close $handle
  if {![regexp -line "^\\s*$name\\s*=\\s*(.*?)\\s*\$" $text -> value]} {
    error "flat_timing: no $name in the settings of $partition"
  }
  while {[regexp {\$\(([A-Z0-9_]+)\)} $value -> ref]} {
    set value [string map [list "\$($ref)" $::env($ref)] $value]
  }
  return $value
}

# Libraries of the corner
# The SRAMs have typical views only, so the same files are read at both corners.
foreach lib $::env([string toupper $corner]_LIBS) {
  read_liberty $lib
}
set sram_libs {}
foreach partition $::env(BLACK_BOXES) {
  foreach lib [partition_setting $partition MACRO_LIBS] {
    if {$lib ni $sram_libs} {
      lappend sram_libs $lib
      read_liberty $lib
    }
  }
}

# Netlists of both levels, linked flat
read_verilog $::env(TOP_NETLIST)
foreach partition $::env(BLACK_BOXES) {
  read_verilog $root/$partition/$partition.v
}
tee -variable link_text -quiet {link_design rxu_top}
puts $link_text

set handle [open $report_file w]
puts $handle "flat_timing corner $corner"
puts $handle "top_netlist $::env(TOP_NETLIST)"

# Cells linked as empty boxes must be physical-only ones, or the timing has holes.
puts $handle "\[link\]"
set empty_boxes 0
foreach {all master} [regexp -all -inline {(\S+) is neither a module nor a library cell} $link_text] {
  set physical 0
  foreach pattern [concat $::env(FILL_CELLS) $::env(TAP_CELL) DECAP* TAPCELL*] {
    if {[string match $pattern $master]} {
      set physical 1
    }
  }
  if {!$physical} {
    incr empty_boxes
    puts $handle "empty_box $master"
  }
}
puts $handle "empty_boxes $empty_boxes"

# Parasitics, partition by partition, then the top
# For each file the names it has that the netlist lacks are counted, and the drivers that it annotates.
proc unannotated_drivers {} {
  tee -variable text -quiet {report_parasitic_annotation}
  if {![regexp {Found (\d+) unannotated drivers} $text -> count]} {
    error "flat_timing: no count of unannotated drivers in\n$text"
  }
  regexp {Found (\d+) partially unannotated drivers} $text -> partial
  return [list $count $partial]
}

proc read_parasitics {handle name file path} {
  lassign [unannotated_drivers] before partial_before
  set command [list read_spef $file]
  if {$path ne ""} {
    set command [list read_spef -path $path $file]
  }
  tee -variable text -quiet $command
  set told [regexp -all -line {STA-16(?:47|50|54)\]} $text]
  set cut [regexp -all -line {message limit} $text]
  set unmatched [expr {$told - $cut}]
  # Past a message's limit the names are no longer told, so every later file counts as cut off too.
  incr ::spef_limited $cut
  set limited $::spef_limited
  lassign [unannotated_drivers] after partial_after
  puts $handle "spef $name file $file unmatched $unmatched limited $limited annotated [expr {$before - $after}]\
 partial [expr {$partial_after - $partial_before}]"
  foreach line [lrange [regexp -all -inline -line {^.*STA-16(?:47|50|54)\].*$} $text] 0 4] {
    puts $handle "  $line"
  }
}

puts $handle "\[spef\]"
set spef_limited 0
lassign [unannotated_drivers] none
puts $handle "drivers_before_spef $none"
set partition_pins {}
foreach partition $::env(BLACK_BOXES) {
  foreach inst [lsort [lmap cell [get_cells -filter "ref_name == $partition" *] {get_full_name $cell}]] {
    read_parasitics $handle $inst $root/$partition/$partition.spef $inst
    lappend partition_pins $inst/clk
  }
}
read_parasitics $handle rxu_top $::env(TOP_SPEF) ""

# Drivers left without parasitics, split by whether anything loads them
tee -variable text -quiet {report_parasitic_annotation -report_unannotated}
set kind ""
set unloaded 0
set loaded {}
set partial {}
foreach line [split $text \n] {
  if {[regexp {Found \d+ unannotated drivers} $line]} {
    set kind none
  } elseif {[regexp {Found \d+ partially unannotated drivers} $line]} {
    set kind partial
  } elseif {$kind ne "" && [string trim $line] ne ""} {
    set name [string trim $line]
    if {$kind eq "partial"} {
      lappend partial $name
      continue
    }
    set net [get_nets -quiet -of_objects [get_pins -quiet $name]]
    if {![llength $net] || [llength [get_pins -quiet -of_objects $net]] < 2} {
      incr unloaded
    } else {
      lappend loaded $name
    }
  }
}
if {$kind eq ""} {
  error "flat_timing: no annotation report"
}
puts $handle "unannotated_unloaded_drivers $unloaded"
puts $handle "unannotated_loaded_drivers [llength $loaded]"
puts $handle "partially_unannotated_drivers [llength $partial]"
foreach name [lrange [concat $loaded $partial] 0 19] {
  puts $handle "  $name"
}

# Functional constraints with the tree in place
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc $::env(SDC)

# The top's constraints name no SRAM, so their 10% derate from the partitions' constraints is set here too.
foreach pattern $::env(SRAM_MASTERS) {
  set cells [get_lib_cells -quiet */$pattern]
  if {[llength $cells]} {
    set_timing_derate -early -cell_delay 0.90 $cells
    set_timing_derate -late -cell_delay 1.10 $cells
  }
}

# SRAM clock pins
set sram_pins {}
foreach inst [get_cells -hierarchical *] {
  set master [get_property $inst ref_name]
  foreach pattern $::env(SRAM_MASTERS) {
    if {[string match $pattern $master]} {
      foreach name $::env(SRAM_CLOCK_PINS) {
        set pin [get_pins -quiet [get_full_name $inst]/$name]
        if {[llength $pin]} {
          lappend sram_pins $pin
        }
      }
    }
  }
}
set sram_names [lmap pin $sram_pins {get_full_name $pin}]

proc touches_sram {path} {
  foreach end [list [get_property $path startpoint] [get_property $path endpoint]] {
    set cell [get_cells -quiet -of_objects $end]
    if {[llength $cell]} {
      foreach pattern $::env(SRAM_MASTERS) {
        if {[string match $pattern [get_property $cell ref_name]]} {
          return 1
        }
      }
    }
  }
  return 0
}

# Slack, worst path and the share of the worst paths that start or end at an SRAM
set path_count 100
foreach {kind delay} {setup max hold min} {
  puts $handle "\[$kind\]"
  set paths [find_timing_paths -path_delay $delay -group_path_count $path_count -sort_by_slack]
  if {![llength $paths]} {
    error "flat_timing: no $kind path"
  }
  set worst [lindex $paths 0]
  puts $handle [format "${kind}_worst %.2f from %s to %s sram %d" [get_property $worst slack] \
    [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]] [touches_sram $worst]]
  set counted [lrange $paths 0 [expr {$path_count - 1}]]
  set through 0
  foreach path $counted {
    incr through [touches_sram $path]
  }
  puts $handle "${kind}_sram_paths $through of [llength $counted]"
  tee -variable text -quiet [list report_tns -$delay]
  puts $handle "${kind}_tns_text [string map {\n " "} [string trim $text]]"
}

# Clock arrivals at every flop and SRAM clock pin, late and early, from each clock's rising edge at its port
puts $handle "\[insertion\]"
foreach clock {clk clk_ring} {
  set falling [llength [all_registers -fall_clock $clock -edge_triggered -clock_pins]]
  set latches [llength [all_registers -clock $clock -level_sensitive -clock_pins]]

  set flops 0
  set srams 0
  set missing 0
  set late_max -1e9
  set late_min 1e9
  set early_min 1e9
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    if {[get_full_name $pin] in $sram_names} {
      continue
    }
    incr flops
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {![string is double -strict $late] || ![string is double -strict $early]} {
      incr missing
      continue
    }
    if {$late > $late_max} { set late_max $late; set late_max_pin [get_full_name $pin] }
    if {$late < $late_min} { set late_min $late; set late_min_pin [get_full_name $pin] }
    if {$early < $early_min} { set early_min $early }
  }
  foreach pin $sram_pins {
    if {$clock ni [lmap found [get_property $pin clocks] {get_name $found}]} {
      continue
    }
    incr srams
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {![string is double -strict $late] || ![string is double -strict $early]} {
      incr missing
      continue
    }
    if {$late > $late_max} { set late_max $late; set late_max_pin [get_full_name $pin] }
    if {$late < $late_min} { set late_min $late; set late_min_pin [get_full_name $pin] }
    if {$early < $early_min} { set early_min $early }
  }
  puts $handle "unmeasured $clock falling_edge $falling level_sensitive $latches no_arrival $missing"
  if {$flops + $srams == $missing} {
    error "flat_timing: no clock arrival at any pin of $clock"
  }
  puts $handle "pins $clock flops $flops srams $srams"
  puts $handle [format "insertion $clock late_max %.2f at %s sram %d" $late_max $late_max_pin [expr {$late_max_pin in $sram_names}]]
  puts $handle [format "insertion $clock late_min %.2f at %s sram %d" $late_min $late_min_pin [expr {$late_min_pin in $sram_names}]]
  puts $handle [format "insertion $clock early_min %.2f" $early_min]
  puts $handle [format "skew $clock %.2f" [expr {$late_max - $late_min}]]
}

# Partition clock pins
puts $handle "\[partition_pins\]"
foreach name $partition_pins {
  set pin [get_pins $name]
  puts $handle [format "partition_pin %s early %.2f late %.2f" $name \
    [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]
}

# Unconstrained endpoints, for the record
puts $handle "\[constraints\]"
tee -variable text -quiet {check_setup -verbose -unconstrained_endpoints}
set unconstrained 0
if {![regexp {There are (\d+) unconstrained endpoints} $text -> unconstrained] && [string match *nconstrained* $text]} {
  error "flat_timing: unread count of unconstrained endpoints in\n$text"
}
puts $handle "unconstrained_endpoints $unconstrained"
foreach line [lrange [split [string trim $text] \n] 0 39] {
  puts $handle "  $line"
}

# Worst paths in full
puts $handle "\[excerpts\]"
close $handle
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -digits 2 >> $report_file
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -digits 2 >> $report_file

set handle [open $report_file a]
puts $handle "\[end\]"
close $handle
source [file dirname [file normalize [info script]]]/flat_reports.tcl
