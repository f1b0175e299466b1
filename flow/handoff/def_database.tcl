foreach lef $::env(RULES_LEFS) {
  read_lef $lef
}
foreach lib $::env(RULES_LIBS) {
  read_liberty $lib
}
read_def $::env(RULES_DEF)
write_db $::env(RULES_DATABASE)
