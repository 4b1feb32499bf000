source flow/setup.tcl

# the database and DEF as routed, before extraction drops the router's patches
save_stage 8_final

# checks of the routed layout
detailed_route -check_only -output_drc $build/8_final.drc.rpt
check_antennas -report_file $build/8_final.antenna.txt
check_placement

# timing on extracted wires, read into each corner as sign-off reads it
source flow/extraction.tcl
set_cut_resistance
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $build/8_final.spef
read_corner_parasitics $build/8_final.spef
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/8_final.electrical.txt
report_clock_skew > $build/8_final.clock.txt
report_clock_skew -hold >> $build/8_final.clock.txt
report_stage 8_final
