# One session a corner, with only that corner's libraries loaded, so that every view keeps its own
# clock-to-output times.
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEW_INPUT)

# The constraints leave out set_driving_cell, which would count the clock port's driver into every arc.
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(VIEW_SPEF)

if {$::env(VIEW_LEF) ne ""} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
}
write_timing_model -library_name $::env(VIEW_NAME) -cell_name $::env(TOP) $::env(VIEW_LIB)
