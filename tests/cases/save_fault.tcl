# Plants one fault in a copy of a placed database
read_db $::env(INPUT_DB)
source $::env(FAULT)
write_db $::env(OUTPUT_DB)
