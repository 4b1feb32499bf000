source flow/setup.tcl

# capacity kept back for detailed routing
foreach {layer adjustment} $::env(ROUTING_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $build/6_groute.congestion.rpt -congestion_iterations 100 -verbose

# repair on the global routes; only the nets that it touches are routed again
estimate_parasitics -global_routing
global_route -start_incremental
repair_design_with_test_mode
repair_timing -setup -repair_tns 100 -setup_margin $::env(SETUP_MARGIN)

# slack over the margin goes back to power
source flow/downsize.tcl
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
global_route -end_incremental

# antennas, with diodes where bridges on the upper layers do not serve
if {$::env(DIODE_CELL) ne ""} {
  global_route -start_incremental
  repair_antennas $::env(DIODE_CELL) -ratio_margin 10
  detailed_placement
  global_route -end_incremental
}
check_placement
connect_supplies

estimate_parasitics -global_routing
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/6_groute.electrical.txt
report_stage 6_groute
save_stage 6_groute
