# Scan flops in place of plain flops, synchronizers left out
source [file dirname [info script]]/load.tcl

set db [ord::get_db]
set pairs [dict create {*}$::env(SCAN_PAIRS)]
set scan_enable [[$block findBTerm $::env(SCAN_ENABLE)] getNet]

proc excluded {inst} {
  set module [$inst getModule]
  while {$module ne "NULL" && $module ne ""} {
    foreach pattern $::env(SCAN_EXCLUDE_MODULES) {
      if {[string match "${pattern}*" [$module getName]]} {
        return 1
      }
    }
    set parent [$module getModInst]
    if {$parent eq "NULL" || $parent eq ""} {
      break
    }
    set module [$parent getParent]
  }
  return 0
}

set swapped 0
set kept 0
foreach inst [$block getInsts] {
  if {![regexp {^([A-Za-z0-9]+)_(ASAP7_75t_[A-Z]+)$} [[$inst getMaster] getName] -> base flavour]} {
    continue
  }
  if {[excluded $inst]} {
    incr kept
    continue
  }
  if {![dict exists $pairs $base]} {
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
puts "scan swap: $swapped flops swapped, $kept synchronizer cells left alone"

write_db $build_dir/4_scan.odb
write_def $build_dir/4_scan.def
