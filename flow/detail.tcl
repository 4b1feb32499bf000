source flow/setup.tcl

# a buffer at every port that switches, then slew, capacitance and fanout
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
