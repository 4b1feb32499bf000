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
check_antennas -report_file $build/7_route.antenna.txt

save_stage 7_route
