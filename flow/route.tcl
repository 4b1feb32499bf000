source flow/setup.tcl

# fill before detailed routing, so that the router sees the rows as they will stand
filler_placement $::env(FILL_CELLS)
check_placement
connect_supplies

detailed_route -output_drc $build/7_route.drc.rpt -verbose 1
check_antennas -report_file $build/7_route.antenna.txt

save_stage 7_route
