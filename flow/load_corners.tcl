# Libraries at the slow and fast corners, the previous stage and the constraints
source [file dirname [info script]]/settings.tcl

define_corners slow fast
read_db $::env(INPUT_DB)

foreach corner {slow fast} {
  foreach lib [concat $::env([string toupper $corner]_LIBS) $::env(MACRO_LIBS)] {
    read_liberty -corner $corner $lib
  }

  # A partition's own view of the corner once it is routed, its placed view before
  foreach partition $::env(BLACK_BOXES) {
    set view $::env(BUILD_ROOT)/$partition/${partition}_$corner.lib
    if {![file exists $view]} {
      set view $::env(BUILD_ROOT)/$partition/$partition.lib
    }
    read_liberty -corner $corner $view
  }
}

set ::env(SIGNOFF_MODE) flow
read_sdc $::env(SDC)
source $::env(RC_SETTINGS)
set_dont_use $::env(DONT_USE)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]

# Slack of each corner, in ps
proc corner_slack {corner kind} {
  set path [lindex [find_timing_paths -path_delay $kind -corner $corner -group_path_count 1 -sort_by_slack] 0]
  if {$path eq ""} {
    error "no $kind path at the $corner corner"
  }
  return [format %.1f [get_property $path slack]]
}
