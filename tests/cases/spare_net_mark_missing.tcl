# Fault: tie net spare_06_low without its dont_touch mark
set net [[ord::get_db_block] findNet spare_06_low]
if {$net in {"" NULL}} {
  error "spare_net_mark_missing: no net spare_06_low in $::env(INPUT_DB)"
}
$net setDoNotTouch 0
