# Power grid: rails to M6 in a partition, M7 over everything at the top
source [file dirname [info script]]/load.tcl

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard cell grid
define_pdn_grid -name core -voltage_domains CORE -pins $::env(PDN_PIN_LAYER)
add_pdn_stripe -grid core -layer M1 -width $::env(PDN_RAIL_WIDTH) -pitch $::env(PDN_RAIL_PITCH) -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $::env(PDN_RAIL_WIDTH) -pitch $::env(PDN_RAIL_PITCH) -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $::env(PDN_M5_WIDTH) -spacing $::env(PDN_M5_SPACING) \
  -pitch $::env(PDN_M5_PITCH) -offset $::env(PDN_M5_OFFSET)

# M6 straps stay between the top's corridors. At the top they run at the partitions' own strap heights, since a
# strap of the top that crosses a partition inside one of its corridors gets vias to M7 there.
set m6_shift 0.0
if {$level eq "rxu_top"} {
  set shifts {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend shifts [format %.3f [expr {fmod([[$inst getBBox] yMin] / double($dbu), $::env(CORRIDOR_PITCH))}]]
    }
  }
  if {[llength [lsort -unique $shifts]] != 1} {
    error "pdn: the partitions' corridors are not at one height modulo $::env(CORRIDOR_PITCH) um: $shifts"
  }
  set m6_shift [lindex $shifts 0]
}
foreach strap_offset $::env(PDN_M6_OFFSETS) {
  set offset [expr {fmod($strap_offset + $m6_shift, $::env(CORRIDOR_PITCH))}]
  add_pdn_stripe -grid core -layer M6 -width $::env(PDN_M6_WIDTH) -spacing $::env(PDN_M6_SPACING) \
    -pitch $::env(CORRIDOR_PITCH) -offset $offset
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

if {$level eq "rxu_top"} {
  # M7 over the top's own cells and over the partitions, joined to their M6 pins by a grid of vias alone
  # A pair of M7 straps over a partition's edge puts the vias of both grids' M6 within the V6 spacing of each other
  # (run R06). The pairs therefore go in the middle of the widest gap between the partitions' edges, modulo the pitch.
  set pitch $::env(PDN_M7_PITCH)
  set pair [expr {2 * $::env(PDN_M7_WIDTH) + $::env(PDN_M7_SPACING)}]
  set edges {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      foreach x [list [$box xMin] [$box xMax]] {
        set residue [expr {fmod($x / double($dbu), $pitch)}]
        lappend edges $residue
      }
    }
  }
  set edges [lsort -real $edges]
  lappend edges [expr {[lindex $edges 0] + $pitch}]
  set gap 0.0
  for {set i 0} {$i < [llength $edges] - 1} {incr i} {
    set low [lindex $edges $i]
    set high [lindex $edges [expr {$i + 1}]]
    if {$high - $low > $gap} {
      set gap [expr {$high - $low}]
      set middle [expr {($low + $high) / 2.0}]
    }
  }
  set m7_clearance [expr {($gap - $pair) / 2.0}]
  if {$m7_clearance < $::env(PDN_M7_EDGE_CLEARANCE)} {
    error "pdn: the partitions' edges leave no [format %.3f $pair] um gap modulo $pitch um for the M7 straps with\
      $::env(PDN_M7_EDGE_CLEARANCE) um each side"
  }
  # The first strap's centre, on an M7 track
  set m7_offset [expr {fmod($middle - $pair / 2.0 + $::env(PDN_M7_WIDTH) / 2.0 + $pitch, $pitch)}]
  set m7_offset [expr {0.016 + round(($m7_offset - 0.016) / 0.064) * 0.064}]
  puts "pdn: M7 straps from [format %.3f $m7_offset] um every $pitch um, [format %.3f $m7_clearance] um clear of the partitions' edges"
  add_pdn_stripe -grid core -layer M7 -width $::env(PDN_M7_WIDTH) -spacing $::env(PDN_M7_SPACING) \
    -pitch $pitch -offset $m7_offset
  add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $::env(PDN_M6_M7_CUT_PITCH)
  define_pdn_grid -name partitions -voltage_domains CORE -macro -cells $::env(BLACK_BOXES) -halo {0 0 0 0}
  add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch $::env(PDN_M6_M7_CUT_PITCH)
} else {
  # Straps over the SRAMs down to their M4 supply pins
  set sram_masters {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend sram_masters [[$inst getMaster] getName]
    }
  }
  define_pdn_grid -name sram -voltage_domains CORE -macro -cells [lsort -unique $sram_masters] \
    -halo {0.5 0.5 0.5 0.5}
  add_pdn_stripe -grid sram -layer M5 -width $::env(PDN_M5_WIDTH) -spacing $::env(PDN_M5_SPACING) \
    -pitch $::env(PDN_MACRO_M5_PITCH) -offset $::env(PDN_MACRO_M5_OFFSET)
  add_pdn_connect -grid sram -layers {M4 M5}
  add_pdn_connect -grid sram -layers {M5 M6}
}

pdngen

if {$level eq "rxu_top"} {
  # The straps as built, against the partitions' edges
  set m7 [$tech findLayer M7]
  set near {}
  foreach net [list [$block findNet VDD] [$block findNet VSS]] {
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire isVia] || [$wire getTechLayer] ne $m7} continue
        foreach inst [$block getInsts] {
          if {![[$inst getMaster] isBlock]} continue
          set box [$inst getBBox]
          foreach x [list [$box xMin] [$box xMax]] {
            set distance [expr {min(abs([$wire xMin] - $x), abs([$wire xMax] - $x)) / double($dbu)}]
            if {([$wire xMin] <= $x && [$wire xMax] >= $x) || $distance < $::env(PDN_M7_EDGE_CLEARANCE)} {
              lappend near "[$net getName] [expr {[$wire xMin] / double($dbu)}] at [$inst getName]"
            }
          }
        }
      }
    }
  }
  if {[llength $near]} {
    error "pdn: M7 straps within $::env(PDN_M7_EDGE_CLEARANCE) um of a partition's edge: [lrange $near 0 5]"
  }
}

write_db $build_dir/3_pdn.odb
write_def $build_dir/3_pdn.def
