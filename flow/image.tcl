read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)

# cells and pins, with the layers that the kit names and no others
set options {}
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "ROUTING" && [lsearch $::env(IMAGE_LAYERS) [$layer getName]] < 0} {
    lappend options -display_option [list "Layers/[$layer getName]" false]
  }
}
save_image -width $::env(IMAGE_WIDTH) {*}$options $::env(IMAGE)
