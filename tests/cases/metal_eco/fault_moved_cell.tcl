# expect: cells of the base moved or resized: spare_01_xor_1
# A spare of another island moved by one site after routing
set inst [$block findInst spare_01_xor_1]
lassign [$inst getLocation] x y
$inst setLocation [expr {$x + 54}] $y
