read_db $::env(ODB)
set block [ord::get_db_block]
source $::env(FAULT)
write_db $::env(OUT)
