# Scan flops in place of plain flops
# A register without a scan twin stays as it is and off the chains. The synchronizers rely on this, because their
# asynchronous set/reset flop has no scan twin in the kit.
source [file dirname [info script]]/load.tcl

set db [ord::get_db]
set pairs [dict create {*}$::env(SCAN_PAIRS)]
set scan_enable [[$block findBTerm $::env(SCAN_ENABLE)] getNet]

set swapped 0
set kept {}
foreach inst [$block getInsts] {
  if {![regexp {^([A-Za-z0-9]+)_(ASAP7_75t_[A-Z]+)$} [[$inst getMaster] getName] -> base flavour]} {
    continue
  }
  if {![dict exists $pairs $base]} {
    if {[regexp {^(DFF|DHL|DLL|ASYNC_DFF)} $base]} {
      dict incr kept $base
    }
    continue
  }
  set scan_master [$db findMaster [dict get $pairs $base]_$flavour]
  if {$scan_master eq "NULL"} {
    error "scan swap: no scan flop for [$inst getName]"
  }

  # The scan flop has more pins, so it replaces the flop under the same name
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $connections {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}
set kept_count [tcl::mathop::+ 0 {*}[dict values $kept]]
puts "scan swap: $swapped flops swapped, $kept_count registers without a scan twin left alone"
foreach {base count} $kept {
  puts "scan swap: $count $base left alone"
}

write_db $build_dir/4_scan.odb
write_def $build_dir/4_scan.def
