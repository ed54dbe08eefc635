# Fault: spare_05_buffer_1 without its dont_touch mark
set inst [[ord::get_db_block] findInst spare_05_buffer_1]
if {$inst in {"" NULL}} {
  error "spare_mark_missing: no spare_05_buffer_1 in $::env(INPUT_DB)"
}
$inst setDoNotTouch 0
