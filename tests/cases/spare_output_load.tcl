# Fault: output Y of spare_04_inverter_1 wired to input A of a design NAND, in place of that input's own net
set block [ord::get_db_block]
set spare [$block findInst spare_04_inverter_1]
if {$spare in {"" NULL}} {
  error "spare_output_load: no spare_04_inverter_1 in $::env(INPUT_DB)"
}
set load ""
foreach inst [$block getInsts] {
  if {[string match NAND2* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
    set load [$inst findITerm A]
    break
  }
}
if {$load eq ""} {
  error "spare_output_load: no design NAND"
}
set net [odb::dbNet_create $block eco_spare_04_y]
$load disconnect
$load connect $net
# The spare is dont_touch, which keeps it from the change, so the mark comes off for it and goes back on after it
$spare setDoNotTouch 0
[$spare findITerm Y] connect $net
$spare setDoNotTouch 1
puts "spare_output_load: spare_04_inverter_1/Y drives [[$load getInst] getName]/A"
