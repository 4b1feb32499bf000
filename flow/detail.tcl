source flow/setup.tcl

# a buffer at every port that switches; buffer_ports passes over inputs that a mode holds by case
# analysis, such as the test ports, so those that still drive several pins get one here
buffer_ports
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
foreach port [[ord::get_db_block] getBTerms] {
  set net [$port getNet]
  if {[$port getIoType] ne "INPUT" || [$port getName] in $clock_ports || $net eq "NULL"} {
    continue
  }
  if {[llength [$net getITerms]] > 1} {
    set name [$port getName]
    insert_buffer -buffer_cell $::env(PORT_BUFFER) -net $name -buffer_name ${name}_port -net_name ${name}_buffered
  }
}
estimate_parasitics -placement
repair_design_with_test_mode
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
