# Use of two spares of island 19: the NAND's inputs on a design net, its output on a new net into the inverter
set block [ord::get_db_block]
set nand [$block findInst spare_19_nand_1]
set inverter [$block findInst spare_19_inverter_1]
if {$nand in {"" NULL} || $inverter in {"" NULL}} {
  error "spare_used: no spare_19_nand_1 or spare_19_inverter_1 in $::env(INPUT_DB)"
}
set design_net ""
foreach inst [$block getInsts] {
  if {[string match NAND2* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
    set design_net [[$inst findITerm Y] getNet]
    break
  }
}
if {$design_net in {"" NULL}} {
  error "spare_used: no design NAND with a net on its output"
}

# The cells and their tie nets are dont_touch, which keeps them from the change, so the marks come off for it and go
# back on after it
set marked [list $nand $inverter [$block findNet spare_19_high] [$block findNet spare_19_low]]
foreach object $marked {
  $object setDoNotTouch 0
}
foreach pin {A B} {
  set iterm [$nand findITerm $pin]
  $iterm disconnect
  $iterm connect $design_net
}
set net [odb::dbNet_create $block eco_spare_19_nand_y]
[$nand findITerm Y] connect $net
set iterm [$inverter findITerm A]
$iterm disconnect
$iterm connect $net
foreach object $marked {
  $object setDoNotTouch 1
}
puts "spare_used: spare_19_nand_1 on [$design_net getName], driving spare_19_inverter_1/A"
