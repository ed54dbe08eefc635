# Detailed route, then the router's violations and the antenna check
proc route_in_detail {prefix} {
  detailed_route -droute_end_iter $::env(DETAILED_ROUTE_ITERATIONS) -output_drc $prefix.drc -verbose 1
  set handle [open $prefix.drc]
  set text [read $handle]
  close $handle
  set violations [regexp -all -line {^\s*violation type} $text]
  if {$violations == 0 && [string trim $text] ne ""} {
    error "route: unread lines in the router's violation report"
  }
  set antennas [check_antennas -report_file $prefix.antenna]
  puts "route: $violations router violations, $antennas antenna violations"
  return [list $violations $antennas]
}
