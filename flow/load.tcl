# Libraries, the previous stage and the constraints
source [file dirname [info script]]/settings.tcl

if {[info exists ::env(INPUT_DB)]} {
  read_db $::env(INPUT_DB)
} else {
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
  }
  foreach partition $::env(BLACK_BOXES) {
    read_lef $::env(BUILD_ROOT)/$partition/$partition.lef
  }
}

foreach lib [concat $::env(SLOW_LIBS) $::env(MACRO_LIBS)] {
  read_liberty $lib
}
foreach partition $::env(BLACK_BOXES) {
  if {[file exists $::env(BUILD_ROOT)/$partition/$partition.lib]} {
    read_liberty $::env(BUILD_ROOT)/$partition/$partition.lib
  }
}

if {![info exists ::env(INPUT_DB)]} {
  read_verilog $::env(NETLIST)
  link_design -hier $level
}

set ::env(SIGNOFF_MODE) flow
read_sdc $::env(SDC)
source $::env(RC_SETTINGS)
set_dont_use $::env(DONT_USE)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
