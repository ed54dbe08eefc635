# Fault: an output port that no constraint times
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set net [[$inst findITerm QN] getNet]
    break
  }
}
set probe [odb::dbBTerm_create $net probe_out]
$probe setIoType OUTPUT
