read_db $::env(STAGE_IN)
set inst [[ord::get_db_block] findInst $::env(REGISTER)]
if {$inst eq "NULL"} {
  error "no register $::env(REGISTER)"
}
$inst rename $::env(NEW_NAME)
write_db $::env(STAGE_OUT)
