# Flow settings of the common file and the level, as environment variables
# Values that make already exported win, so a run can override one on the command line.
set level $::env(LEVEL)
set flow_dir [file dirname [file normalize [info script]]]

# The level's file overrides the common one.
set settings {}
foreach settings_file [list $flow_dir/settings/common.mk $flow_dir/settings/$level.mk] {
  set handle [open $settings_file]
  foreach line [split [read $handle] \n] {
    if {![regexp {^\s*([A-Z0-9_]+)\s*=\s*(.*?)\s*$} $line -> name value]} {
      continue
    }
    while {[regexp {\$\(([A-Z0-9_]+)\)} $value -> ref]} {
      if {[info exists ::env($ref)]} {
        set value [string map [list "\$($ref)" $::env($ref)] $value]
      } else {
        set value [string map [list "\$($ref)" [dict get $settings $ref]] $value]
      }
    }
    dict set settings $name $value
  }
  close $handle
}
dict for {name value} $settings {
  if {![info exists ::env($name)]} {
    set ::env($name) $value
  }
}

set build_dir $::env(BUILD_DIR)
