# Fault: input A of spare_03_nor_1 moved from its tie net onto the output net of a design NAND
set block [ord::get_db_block]
set spare [$block findInst spare_03_nor_1]
if {$spare in {"" NULL}} {
  error "spare_input_off_tie: no spare_03_nor_1 in $::env(INPUT_DB)"
}
set design_net ""
foreach inst [$block getInsts] {
  if {[string match NAND2* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
    set design_net [[$inst findITerm Y] getNet]
    break
  }
}
if {$design_net in {"" NULL}} {
  error "spare_input_off_tie: no design NAND with a net on its output"
}
# The cell and its tie net are dont_touch, which keeps them from the change, so the marks come off for it and go
# back on after it
set pin [$spare findITerm A]
set tie_net [$pin getNet]
$spare setDoNotTouch 0
$tie_net setDoNotTouch 0
$pin disconnect
$pin connect $design_net
$spare setDoNotTouch 1
$tie_net setDoNotTouch 1
puts "spare_input_off_tie: spare_03_nor_1/A on [$design_net getName]"
