source flow/setup.tcl

# The tree runs through the clock gates to every register. Its leaves keep a sharp edge and its
# registers a narrow spread, since the port budgets count from their mean arrival.
if {$::env(CLOCK_WIRE_LAYER) ne ""} {
  set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
}
set tree_options [list -max_slew $::env(CTS_MAX_SLEW) -max_skew $::env(CTS_MAX_SKEW)]
if {$::env(CTS_CLUSTER_SIZE) ne ""} {
  lappend tree_options -sink_clustering_size $::env(CTS_CLUSTER_SIZE)
}
clock_tree_synthesis {*}$tree_options

# the constraints again, now with the budgets against the mean arrival on the tree
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# limits, setup at the slow corner, then hold at the fast corner
estimate_parasitics -placement
repair_design_with_test_mode
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
check_placement
connect_supplies

estimate_parasitics -placement
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/5_cts.electrical.txt
report_clock_skew > $build/5_cts.clock.txt
report_clock_skew -hold >> $build/5_cts.clock.txt
report_stage 5_cts
save_stage 5_cts
