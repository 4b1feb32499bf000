# One session for each corner and mode, with only that corner's libraries loaded, so that every model
# keeps its own clock-to-output times.
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEW_INPUT)

set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(VIEW_SPEF)

write_timing_model -library_name $::env(VIEW_NAME) -cell_name $::env(TOP) $::env(VIEW_LIB)
