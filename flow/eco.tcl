source flow/setup.tcl
set block [ord::get_db_block]

# the spare list of the place stage
set spares [dict create]
set spare_file [open $build/spares.txt]
foreach line [split [read $spare_file] "\n"] {
  if {[regexp {^\s*(#|$)} $line]} {
    continue
  }
  lassign $line island function name
  dict set spares $name $island
}
close $spare_file

# the change list: instance, pin, net on each line
set changes {}
set change_file [open $::env(ECO_CHANGES)]
foreach line [split [read $change_file] "\n"] {
  regsub {#.*$} $line {} line
  if {[string trim $line] eq ""} {
    continue
  }
  if {[llength $line] != 3} {
    error "change list: cannot read '$line'"
  }
  lappend changes $line
}
close $change_file

# cells and their places before the change, to show afterwards that none moved, changed or went
set start_cells [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

proc is_tie {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [regexp -nocase {tie(lo|hi)} [[[$iterm getInst] getMaster] getName]]
    }
  }
  return 0
}

proc pin_location {iterm} {
  lassign [$iterm getAvgXY] found x y
  set unit [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {double($x) / $unit}] [expr {double($y) / $unit}]]
}

foreach {layer adjustment} $::env(ROUTING_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# Only spare cells gain connections. A spare input leaves its tie net and a spare output must be open; a
# cell of the design may only have an input moved to another net. A spare flip-flop's clock pin may move
# from its leaf to a leaf of another clock, to make a register of that clock.
set touched [dict create]
set new_nets {}
set used_spares [dict create]
foreach change $changes {
  lassign $change name pin net_name
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "change list: no instance $name"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "change list: $name has no pin $pin"
  }
  set old [$iterm getNet]
  if {[dict exists $spares $name]} {
    dict set used_spares $name 1
    if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
      set target [$block findNet $net_name]
      if {$old eq "NULL" || [$old getSigType] ne "CLOCK" || $target eq "NULL" || [$target getSigType] ne "CLOCK"} {
        error "change list: spare clock pin $name/$pin may only move from one clock leaf to another"
      }
    } elseif {[$iterm isInputSignal] && ($old eq "NULL" || ![is_tie $old])} {
      error "change list: spare input $name/$pin is not on a tie net"
    }
    if {[$iterm isOutputSignal] && $old ne "NULL" && [llength [$old getITerms]] > 1} {
      error "change list: spare output $name/$pin is not open"
    }
  } elseif {![$iterm isInputSignal] || $old eq "NULL"} {
    error "change list: $name is no spare, and $pin is no connected input of it"
  }
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $net_name]
    lappend new_nets $net
  }
  $inst setDoNotTouch 0
  $net setDoNotTouch 0
  if {$old ne "NULL"} {
    $old setDoNotTouch 0
    dict set touched [$old getName] $old
    $iterm disconnect
  }
  $iterm connect $net
  dict set touched [$net getName] $net
  puts "change: $name/$pin from [expr {$old eq "NULL" ? "open" : [$old getName]}] to $net_name"
}

# every net of the change has one driver and a load
foreach net $new_nets {
  set drivers 0
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      incr drivers
    } else {
      incr loads
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      incr drivers
    } else {
      incr loads
    }
  }
  if {$drivers != 1 || $loads < 1} {
    error "change list: new net [$net getName] has $drivers drivers and $loads loads"
  }
}

# the distance of each used spare from the other pins of its nets, as a wire runs
foreach name [lsort [dict keys $used_spares]] {
  set inst [$block findInst $name]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![dict exists $touched [$net getName]]} {
      continue
    }
    lassign [pin_location $iterm] x y
    set farthest 0.0
    foreach other [$net getITerms] {
      if {$other ne $iterm} {
        lassign [pin_location $other] ox oy
        set farthest [expr {max($farthest, abs($ox - $x) + abs($oy - $y))}]
      }
    }
    foreach bterm [$net getBTerms] {
      lassign [$bterm getFirstPinLocation] found bx by
      set unit [$block getDbUnitsPerMicron]
      set farthest [expr {max($farthest, abs($bx / double($unit) - $x) + abs($by / double($unit) - $y))}]
    }
    puts [format "spare: %s/%s on %s, farthest pin %.1f um" $name [[$iterm getMTerm] getName] [$net getName] $farthest]
  }
}

# only the nets of the change are routed again
foreach {net_name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "routed nets: [dict size $touched]"
global_route -end_incremental
detailed_route -output_drc $build/9_eco.drc.rpt -verbose 1
set list [open $build/eco_nets.txt w]
puts $list [join [lsort [dict keys $touched]] "\n"]
close $list

# no cell added, removed, moved or resized
set differing 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_cells $name]
      || [dict get $start_cells $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
    incr differing
    puts "changed cell: $name"
  }
}
if {$differing > 0 || [llength [$block getInsts]] != [dict size $start_cells]} {
  error "the change added, removed, moved or resized cells"
}

save_stage 9_eco

# the spares left for a later change
set spare_file [open $build/spares.txt]
set left [open $build/9_eco_spares.txt w]
foreach line [split [string trimright [read $spare_file] "\n"] "\n"] {
  if {[string match "#*" $line]} {
    puts $left $line
    puts $left "# left after release 1.3.1, which uses [lsort [dict keys $used_spares]]"
  } elseif {![dict exists $used_spares [lindex $line 2]]} {
    puts $left $line
  }
}
close $spare_file
close $left

# checks of the routed layout
detailed_route -check_only -output_drc $build/9_eco.drc.rpt
check_antennas -report_file $build/9_eco.antenna.txt
check_placement

# timing on extracted wires, read into each corner as sign-off reads it
source flow/extraction.tcl
set_cut_resistance
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $build/9_eco.spef
read_corner_parasitics $build/9_eco.spef
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/9_eco.electrical.txt
report_stage 9_eco
report_checks -through [get_pins -of_objects [get_cells [dict keys $used_spares]]] -path_delay max \
  -format full_clock_expanded > $build/9_eco.change_paths.txt
report_checks -through [get_pins -of_objects [get_cells [dict keys $used_spares]]] -path_delay min \
  -format full_clock_expanded >> $build/9_eco.change_paths.txt
report_checks -from [get_ports {pprot[0]}] -path_delay max -fields {slew cap} -format full_clock_expanded \
  >> $build/9_eco.change_paths.txt
report_checks -from [get_ports {pprot[0]}] -path_delay min -format full_clock_expanded >> $build/9_eco.change_paths.txt
