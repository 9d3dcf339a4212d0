foreach lef $::env(MECO_LEFS) {
  read_lef $lef
}
read_def $::env(MECO_DEF)
write_db $::env(MECO_ODB)
