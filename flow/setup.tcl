set build $::env(FLOW_BUILD)

# the slow corner up to detailed placement, where every stage repairs for setup; from the clock tree on
# the fast corner too, for hold
set corners [expr {[info exists ::env(STAGE_CORNERS)] ? $::env(STAGE_CORNERS) : "slow"}]
if {[llength $corners] > 1} {
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib $::env([string toupper $corner]_LIBS) {
      read_liberty -corner $corner $lib
    }
  }
} else {
  foreach lib $::env(SLOW_LIBS) {
    read_liberty $lib
  }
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

# The platform's wire values, given to each corner by name. Where sign-off reads the corners with
# more and less capacitance than nominal (IHP: 1.12 and 0.88 times), the estimates take the same factors.
if {[llength $corners] > 1} {
  set rc_file [open $::env(RC_SETTINGS)]
  foreach line [split [read $rc_file] "\n"] {
    if {![regexp {^\s*set_(layer|wire)_rc\s} $line]} {
      continue
    }
    foreach corner $corners {
      set factor 1.0
      if {[dict exists $::env(CAPACITANCE_FACTORS) $corner]} {
        set factor [dict get $::env(CAPACITANCE_FACTORS) $corner]
      }
      set words [split [string trim $line]]
      set index [lsearch $words -capacitance]
      if {$index >= 0} {
        lset words [expr {$index + 1}] [expr {[lindex $words [expr {$index + 1}]] * $factor}]
      }
      {*}$words -corner $corner
    }
  }
  close $rc_file
} else {
  source $::env(RC_SETTINGS)
}
set_dont_use $::env(LAYOUT_DONT_USE)

# The port budgets count from the mean clock arrival at the registers once the tree stands, so every
# stage after it reads the constraints with the tree marked as built.
if {[info exists ::env(CLOCK_TREE_BUILT)]} {
  set ::clock_tree_built 1
}

# the floorplan reads the constraints once the scan flops stand, and sets the layers once it has tracks
if {[info exists ::env(STAGE_INPUT)]} {
  read_sdc $::env(SDC)
  set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
}
if {[info exists ::clock_tree_built]} {
  set_propagated_clock [all_clocks]
}

# supply pins of cells added since the grid was built
proc connect_supplies {} {
  add_global_connection -net VDD -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -pin_pattern {^VSS$} -ground
  global_connect
}

# Sign-off checks the slew on the test_mode tree, which every mode holds constant, and the timer gives a
# constant net no slew, so the electrical repair runs with test_mode free.
proc repair_design_with_test_mode {} {
  unset_case_analysis [get_ports test_mode]
  repair_design
  set_case_analysis 0 [get_ports test_mode]
}

proc save_stage {name} {
  write_db $::build/$name.odb
  write_def $::build/$name.def
  # the netlist leaves out taps and fill, which have no function, for simulation and equivalence
  write_verilog -remove_cells [concat $::env(TAP_CELL) $::env(FILL_CELLS)] $::build/$name.v
  puts "saved $name"
}

proc report_stage {name} {
  set report $::build/$name.timing.txt
  report_checks -path_delay max -group_path_count 5 -sort_by_slack -format summary > $report
  report_checks -path_delay max -group_path_count 5 -format end >> $report
  report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -format full_clock_expanded >> $report
  report_worst_slack -max >> $report
  report_tns >> $report
  if {[llength $::corners] > 1} {
    report_checks -path_delay min -group_path_count 5 -format end >> $report
    report_worst_slack -min >> $report
    report_tns -min >> $report
  }
  report_design_area >> $report
  puts [exec tail -3 $report]
}
