set out $::env(SYNTH_OUT)
file mkdir $out

# libraries
read_liberty $::env(SLOW_LIBS)
if {$::env(SYNTH_LEF) ne ""} {
  read_lef -tech $::env(TECH_LEF)
  read_lef -library $::env(CELL_LEFS)
}
set_dont_use $::env(SYNTH_DONT_USE)
set_tie_cells -low $::env(TIE_LOW) -high $::env(TIE_HIGH)

# design
set defines {}
foreach define $::env(SYNTH_DEFINES) {
  lappend defines -define $define
}
set includes {}
foreach folder $::env(SYNTH_INCLUDES) {
  lappend includes -include $folder
}
read_rtl -top $::env(SYNTH_TOP) {*}$includes {*}$defines $::env(SYNTH_FILES)

# every register of the text stays, with its own polarity, for the register and equivalence checks
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# units keep their path in cell names, so that layout finds them by name
set_keep_hierarchy -all -across
set_thread_count $::env(THREADS)
link_design $::env(SYNTH_TOP)

# kit clock gates from the wrappers, also those held open
set gates [get_cells -hier -filter "ref_name =~ $::env(CLOCK_GATE_CELLS)"]
puts "clock gates kept: [llength $gates]"
set_dont_touch $gates

read_sdc -read_dir $::env(SYNTH_SDC_DIR) $::env(SYNTH_SDC)
synthesize -effort $::env(SYNTH_EFFORT) -stages $out/stages

write_netlist -flat -paths $out/netlist.v

report_cell_usage -flat
report_wns
report_tns
report_checks -path_count 5 -format end
report_design_area
