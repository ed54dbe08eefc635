# Synthesis of one level at the slow corner
source [file dirname [file dirname [file normalize [info script]]]]/flow/settings.tcl
lassign $argv level netlist stages report sdc threads
set defines [lrange $argv 6 end]

set_thread_count $threads

# Libraries, macros last since the first sets the units
foreach lib $::env(SLOW_LIBS) {
  read_liberty $lib
}
foreach lib $::env(MACRO_LIBS) {
  read_liberty $lib
}
set_dont_use $::env(DONT_USE)

# Design
foreach define $defines {
  read_rtl -define $define
}
read_rtl -top $level -include $::env(RTL_DIR) {*}$::env(RTL_FILES)
foreach box $::env(BLACK_BOXES) {
  read_rtl -blackbox $box
}
set_keep_hierarchy {*}$::env(KEEP_MODULES)

# Registers keep their names and polarity for the equivalence check
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

link_design $level

set ::env(SIGNOFF_MODE) flow
read_sdc -read_dir /opt/signoff $sdc

synthesize -stages $stages
write_netlist $netlist

report_cell_usage > $report
report_design_area >> $report
report_checks -path_count 5 >> $report
