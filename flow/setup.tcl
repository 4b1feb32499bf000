set build $::env(FLOW_BUILD)

# slow corner only: every stage here repairs for setup
foreach lib $::env(SLOW_LIBS) {
  read_liberty $lib
}

if {[info exists ::env(STAGE_INPUT)]} {
  read_db $::env(STAGE_INPUT)
} else {
  read_lef $::env(TECH_LEF)
  foreach lef $::env(CELL_LEFS) {
    read_lef $lef
  }
  read_verilog $::env(NETLIST)
  link_design $::env(TOP)
}

source $::env(RC_SETTINGS)
set_dont_use $::env(LAYOUT_DONT_USE)

# the floorplan reads the constraints once the scan flops stand, and sets the layers once it has tracks
if {[info exists ::env(STAGE_INPUT)]} {
  read_sdc $::env(SDC)
  set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
}

proc save_stage {name} {
  write_db $::build/$name.odb
  write_def $::build/$name.def
  # the netlist leaves out taps, which have no function, for simulation and equivalence
  write_verilog -remove_cells $::env(TAP_CELL) $::build/$name.v
  puts "saved $name"
}

proc report_stage {name} {
  set report $::build/$name.timing.txt
  report_checks -path_delay max -group_path_count 5 -sort_by_slack -format summary > $report
  report_checks -path_delay max -group_path_count 5 -format end >> $report
  report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -format full_clock_expanded >> $report
  report_worst_slack -max >> $report
  report_tns >> $report
  report_design_area >> $report
  puts [exec tail -3 $report]
}
