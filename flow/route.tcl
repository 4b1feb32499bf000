source flow/setup.tcl

# fill before detailed routing, so that the router sees the rows as they will stand
filler_placement $::env(FILL_CELLS)
check_placement
connect_supplies

# the kit's rail stacks against the cells as they now stand
if {$::env(STACK_SCRIPT) ne ""} {
  source $::env(STACK_SCRIPT)
}

detailed_route -output_drc $build/7_route.drc.rpt -verbose 1

# Extraction can read a weak gate on a long net far slower than global routing foretold, so setup and
# hold are repaired once more on the extracted routes, with the fill taken out and put back around it.
# The repair extracts at nominal capacitance, and its margin covers what sign-off's 1.12 times the
# capacitance at the slow corner costs such a net.
if {$::env(ROUTED_SETUP_MARGIN) ne ""} {
  source flow/extraction.tcl
  set_cut_resistance
  remove_fillers
  source $::env(ROUTED_REPAIR_SCRIPT)
  filler_placement $::env(FILL_CELLS)
  check_placement
  connect_supplies
}
check_antennas -report_file $build/7_route.antenna.txt

save_stage 7_route
