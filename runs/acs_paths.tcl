source flow/setup.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# the start of setup repair, as flow/detail.tcl reaches it
if {[info exists ::env(ACS_REPAIR_DESIGN)]} {
  buffer_ports
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  foreach port [$block getBTerms] {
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
  repair_design
  detailed_placement
}

if {[info exists ::env(ACS_SPEF)]} {
  read_spef $::env(ACS_SPEF)
} elseif {![info exists ::env(ACS_NO_WIRES)]} {
  estimate_parasitics -placement
}

proc pin_location {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

# loads, capacitance and reach of each net on the path
proc report_path_nets {from to} {
  set path_end [lindex [find_timing_paths -from $from -to $to -path_delay max] 0]
  set points [get_property $path_end points]
  puts [format "%-58s %-18s %7s %7s %7s %6s %7s %7s" net driver fanout pin_fF wire_fF hpwl to_next farthest]
  foreach point $points {
    set pin [get_property $point pin]
    if {[get_property $pin direction] ne "output"} {
      continue
    }
    set net_name [get_full_name [get_nets -of_objects $pin]]
    set db_net [$::block findNet $net_name]
    set driver_location [pin_location [$::block findITerm [get_full_name $pin]]]
    set loads 0
    set farthest 0.0
    set xs {}
    set ys {}
    foreach iterm [$db_net getITerms] {
      lassign [pin_location $iterm] x y
      lappend xs $x
      lappend ys $y
      if {[$iterm isOutputSignal]} {
        continue
      }
      incr loads
      set distance [expr {abs($x - [lindex $driver_location 0]) + abs($y - [lindex $driver_location 1])}]
      set farthest [expr {max($farthest, $distance)}]
    }
    set hpwl [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set next_index [expr {[lsearch -exact $points $point] + 1}]
    set next_pin [get_property [lindex $points $next_index] pin]
    lassign [pin_location [$::block findITerm [get_full_name $next_pin]]] next_x next_y
    set to_next [expr {abs($next_x - [lindex $driver_location 0]) + abs($next_y - [lindex $driver_location 1])}]
    with_output_to_variable net_report {
      report_net -digits 5 $net_name
    }
    regexp {Pin capacitance: (?:[0-9.]+-)?([0-9.]+)} $net_report -> pin_capacitance
    regexp {Wire capacitance: ([0-9.]+)} $net_report -> wire_capacitance
    puts [format "%-58s %-18s %7d %7.1f %7.1f %6.0f %7.0f %7.0f" $net_name [get_property [get_cells -of_objects $pin] ref_name] \
      $loads [expr {$pin_capacitance * 1000.0}] [expr {$wire_capacitance * 1000.0}] $hpwl $to_next $farthest]
  }
}

set fields {slew cap input_pins fanout}
foreach {name from to} $::env(ACS_PATHS) {
  puts "== $name"
  report_checks -path_delay max -from [get_pins $from] -to [get_pins $to] -fields $fields -digits 3 -format full
  report_path_nets [get_pins $from] [get_pins $to]
}

puts "== worst ACS endpoint"
set acs_ends [get_pins -hierarchical {u_acs_array.unit*metric*/D}]
report_checks -path_delay max -to $acs_ends -fields $fields -digits 3 -format full
set worst [lindex [find_timing_paths -path_delay max -to $acs_ends] 0]
report_path_nets [get_property $worst startpoint] [get_property $worst endpoint]

# failing endpoints by unit
set counts [dict create]
foreach path_end [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
  set unit [lindex [split [get_full_name [get_property $path_end endpoint]] .] 0]
  dict incr counts $unit
}
puts "failing endpoints: $counts"
report_worst_slack -max
