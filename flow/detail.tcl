source flow/setup.tcl

# a buffer at every port that switches; the test ports are held by case analysis here, which
# buffer_ports passes over
foreach port {scan_en test_mode} {
  insert_buffer -buffer_cell $::env(PORT_BUFFER) -net $port -buffer_name ${port}_port -net_name ${port}_buffered
}
buffer_ports
estimate_parasitics -placement
repair_design
detailed_placement

# setup at the slow corner, with the constraints' uncertainty and derates, before the tree
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
detailed_placement
check_placement

estimate_parasitics -placement
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/4_detail.electrical.txt
report_stage 4_detail
save_stage 4_detail
