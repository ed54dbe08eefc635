# Mean register clock arrival of a routed partition at one corner, from its own clock pin
source [file dirname [info script]]/settings.tcl

set corner $::env(CORNER)
read_db $::env(INPUT_DB)
foreach lib [concat $::env([string toupper $corner]_LIBS) $::env(MACRO_LIBS)] {
  read_liberty $lib
}
foreach partition $::env(BLACK_BOXES) {
  read_liberty $::env(BUILD_ROOT)/$partition/${partition}_$corner.lib
}

# The clock pin is left undriven, as in the partition's timing views, which the top's tree is balanced on.
set ::env(PARTITION_VIEWS) 1
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc $::env(SDC)
read_spef $::env(SPEF)

set mean [mean_clock_arrival clk]
set early 1e9
set late -1e9
set count 0
foreach pin [all_registers -clock_pins] {
  set rise_min [get_property $pin arrival_min_rise]
  set rise_max [get_property $pin arrival_max_rise]
  if {![string is double -strict $rise_min] || ![string is double -strict $rise_max]} {
    continue
  }
  set early [expr {min($early, $rise_min)}]
  set late [expr {max($late, $rise_max)}]
  incr count
}
if {$count == 0} {
  error "clock_arrival: no register clock pin with an arrival"
}
set handle [open $::env(ARRIVAL_REPORT) w]
puts $handle [format "clock_arrival level %s corner %s mean %.2f early %.2f late %.2f pins %d" \
  $level $corner $mean $early $late $count]
foreach inst [get_cells -quiet -filter "is_hierarchical == false" *] {
  if {[get_property $inst ref_name] in $::env(BLACK_BOXES)} {
    set pin [get_pins [get_full_name $inst]/clk]
    puts $handle [format "partition_pin %s early %.2f late %.2f" [get_full_name $inst] \
      [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]
  }
}
close $handle
