foreach lef $::env(POWER_LEFS) {
  read_lef $lef
}
read_def $::env(POWER_DEF)
extract_parasitics -ext_model_file $::env(POWER_RULES)
write_spef $::env(POWER_SPEF)
