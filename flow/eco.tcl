source flow/setup.tcl
set block [ord::get_db_block]
set db [ord::get_db]
set fill_masters $::env(FILL_CELLS)
set scan_in_pin $::env(SCAN_IN_PIN)
set scan_out_pin $::env(SCAN_OUT_PIN)
set scan_enable_pin $::env(SCAN_ENABLE_PIN)
lassign $::env(SCAN_OUT_GATE) gate_master gate_data_pin

# nets whose pins change, for the router
set touched [dict create]
proc touch {net} {
  if {$net ne "NULL"} {
    dict set ::touched [$net getName] 1
  }
}

# start placement, to count what moves
set start_cells [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [$inst getMaster] {*}[$inst getLocation]]
}

# scan chains from each scan_in port to its output gate, through buffers
proc scan_successor {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {$pin eq $::scan_in_pin} {
      return [list flop $inst]
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match scan_out_gate_* [$inst getName]]
        && [[$iterm getMTerm] getName] eq $::gate_data_pin} {
      return [list end $inst]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set outputs [lmap pin [$inst getITerms] {expr {[$pin isOutputSignal] ? $pin : [continue]}}]
    set inputs [lmap pin [$inst getITerms] {expr {[$pin isInputSignal] ? $pin : [continue]}}]
    if {[llength $outputs] == 1 && [llength $inputs] == 1 && [[lindex $outputs 0] getNet] ne "NULL"} {
      set found [scan_successor [[lindex $outputs 0] getNet]]
      if {$found ne ""} {
        return $found
      }
    }
  }
  return ""
}

set chain_of [dict create]
set chains [dict create]
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} {
    continue
  }
  set net [$bterm getNet]
  set order {}
  while 1 {
    lassign [scan_successor $net] kind inst
    if {$kind ne "flop"} {
      break
    }
    lappend order [$inst getName]
    dict set chain_of [$inst getName] $index
    set net [[$inst findITerm $scan_out_pin] getNet]
  }
  if {$kind ne "end"} {
    error "scan chain $index ends at [$net getName], not at its output gate"
  }
  dict set chains $index $order
}
puts "scan chains traced: [dict size $chains], [dict size $chain_of] flops"

# the start's fill leaves room for the patch, and goes back after it
set fill_removed 0
foreach inst [$block getInsts] {
  if {[lsearch -exact $fill_masters [[$inst getMaster] getName]] >= 0} {
    odb::dbInst_destroy $inst
    incr fill_removed
  }
}
puts "fill cells removed: $fill_removed"

# each net's pins as they stand, to find every net that the patch and its repair change
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  return [lsort $pins]
}
set start_pins [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL"} {
    dict set start_pins [$net getName] [net_pins $net]
  }
}

foreach {layer adjustment} $::env(ROUTING_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# the patch: new cells and nets, new registers, and the data pins of changed registers moved
set moved_from {}
proc move_pin {iterm net} {
  lappend ::moved_from [$iterm getNet]
  touch [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  touch $net
}
# a register that the change drops leaves its scan chain, which closes over it
proc remove_register {name} {
  global block chains chain_of scan_in_pin scan_out_pin
  set inst [$block findInst $name]
  set previous [[$inst findITerm $scan_in_pin] getNet]
  set output [[$inst findITerm $scan_out_pin] getNet]
  # what still hangs on the output once the patch has moved its readers is the chain's way on, directly
  # or through buffers, and cells that are left dead, which the sweep removes
  if {$output ne "NULL"} {
    foreach iterm [$output getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm disconnect
        $iterm connect $previous
        touch $previous
        foreach pin [[$iterm getInst] getITerms] {
          if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
            lappend ::moved_from [$pin getNet]
          }
        }
      }
    }
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm isInputSignal] && [[$iterm getMTerm] getName] ni {CLK SE SCE}} {
      lappend ::moved_from $net
    }
    touch $net
  }
  set index [dict get $chain_of [$inst getName]]
  set order [dict get $chains $index]
  dict set chains $index [lsearch -all -inline -not -exact $order [$inst getName]]
  lappend ::removed [$inst getName]
  odb::dbInst_destroy $inst
}

set removed {}
source $::env(ECO_PATCH)

set new_cells {}
foreach inst [$block getInsts] {
  if {![dict exists $start_cells [$inst getName]]} {
    lappend new_cells $inst
    foreach iterm [$inst getITerms] {
      touch [$iterm getNet]
    }
  }
}
puts "cells added by the patch: [llength $new_cells]"

# cells that drive nothing once the data pins have moved, until none is left
proc drives_nothing {inst} {
  set outputs 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    incr outputs
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    if {[llength [$net getBTerms]] > 0} {
      return 0
    }
    foreach other [$net getITerms] {
      if {[$other isInputSignal]} {
        return 0
      }
    }
  }
  return [expr {$outputs > 0}]
}

set nets $moved_from
while {[llength $nets] > 0} {
  set next {}
  foreach net $nets {
    if {[catch {$net getName}]} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[regexp $::env(ECO_KEEP) [[$inst getMaster] getName]] || ![drives_nothing $inst]} {
        continue
      }
      foreach pin [$inst getITerms] {
        if {[$pin getNet] ne "NULL"} {
          lappend next [$pin getNet]
          touch [$pin getNet]
        }
      }
      lappend removed [$inst getName]
      odb::dbInst_destroy $inst
    }
  }
  set nets {}
  foreach net [lsort -unique $next] {
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      dict unset touched [$net getName]
      odb::dbNet_destroy $net
    } else {
      lappend nets $net
    }
  }
}
puts "cells removed as dead: [llength $removed]"

# new cells start at the centre of the cells that they connect, over nets of few pins
proc centre {inst placed limit} {
  set sum_x 0
  set sum_y 0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > $limit} {
      continue
    }
    foreach other [$net getITerms] {
      set cell [$other getInst]
      if {$cell ne $inst && [dict exists $placed [$cell getName]]} {
        lassign [dict get $placed [$cell getName]] x y
        incr sum_x $x
        incr sum_y $y
        incr count
      }
    }
  }
  if {$count == 0} {
    return ""
  }
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

set placed [dict create]
foreach inst [$block getInsts] {
  if {[dict exists $start_cells [$inst getName]]} {
    dict set placed [$inst getName] [$inst getLocation]
  }
}
set waiting $new_cells
for {set round 0} {$round < 50 && [llength $waiting] > 0} {incr round} {
  set still {}
  foreach inst $waiting {
    set location [centre $inst $placed 24]
    if {$location eq "" && $round >= 10} {
      set location [centre $inst $placed 100000]
    }
    if {$location eq ""} {
      lappend still $inst
      continue
    }
    dict set placed [$inst getName] $location
  }
  foreach inst $waiting {
    if {[dict exists $placed [$inst getName]]} {
      $inst setLocation {*}[dict get $placed [$inst getName]]
      $inst setPlacementStatus PLACED
    }
  }
  set waiting $still
}
if {[llength $waiting] > 0} {
  error "[llength $waiting] new cells connect to no placed cell"
}

# The patch is spread over bins of the core so that no bin holds more than ECO_DENSITY of cell area,
# each new cell going to the nearest bin from its centre that has room, to keep global routing clear.
set micron [$block getDbUnitsPerMicron]
set bin [expr {round($::env(ECO_BIN_UM) * $micron)}]
set core [$block getCoreArea]
set columns [expr {int(ceil(double([$core dx]) / $bin))}]
set rows_count [expr {int(ceil(double([$core dy]) / $bin))}]
set used [dict create]
foreach inst [$block getInsts] {
  if {[dict exists $start_cells [$inst getName]]} {
    set box [$inst getBBox]
    set key [list [expr {([$box xMin] - [$core xMin]) / $bin}] [expr {([$box yMin] - [$core yMin]) / $bin}]]
    dict incr used $key [expr {[$box dx] * [$box dy]}]
  }
}
set room [expr {$::env(ECO_DENSITY) * $bin * $bin}]
foreach inst $new_cells {
  lassign [$inst getLocation] x y
  set column [expr {max(0, min($columns - 1, ($x - [$core xMin]) / $bin))}]
  set row [expr {max(0, min($rows_count - 1, ($y - [$core yMin]) / $bin))}]
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight]}]
  set chosen ""
  for {set reach 0} {$reach < max($columns, $rows_count) && $chosen eq ""} {incr reach} {
    set best ""
    for {set dx -$reach} {$dx <= $reach} {incr dx} {
      for {set dy -$reach} {$dy <= $reach} {incr dy} {
        if {max(abs($dx), abs($dy)) != $reach} {
          continue
        }
        set key [list [expr {$column + $dx}] [expr {$row + $dy}]]
        if {[lindex $key 0] < 0 || [lindex $key 0] >= $columns || [lindex $key 1] < 0 || [lindex $key 1] >= $rows_count} {
          continue
        }
        set taken [expr {[dict exists $used $key] ? [dict get $used $key] : 0}]
        if {$taken + $area <= $room && ($best eq "" || abs($dx) + abs($dy) < [lindex $best 1])} {
          set best [list $key [expr {abs($dx) + abs($dy)}]]
        }
      }
    }
    if {$best ne ""} {
      set chosen [lindex $best 0]
    }
  }
  if {$chosen eq ""} {
    error "no room for [$inst getName] at density $::env(ECO_DENSITY)"
  }
  dict incr used $chosen $area
  if {$chosen ne [list $column $row]} {
    lassign $chosen column row
    $inst setLocation [expr {[$core xMin] + $column * $bin + $bin / 2}] [expr {[$core yMin] + $row * $bin + $bin / 2}]
  }
}

# only new cells move in legalization
set status [dict create]
foreach inst [$block getInsts] {
  if {[dict exists $start_cells [$inst getName]]} {
    dict set status [$inst getName] [$inst getPlacementStatus]
  }
}
proc legalize_patch {} {
  global block status
  foreach inst [$block getInsts] {
    if {[dict exists $status [$inst getName]]} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach inst [$block getInsts] {
    if {[dict exists $status [$inst getName]]} {
      $inst setPlacementStatus [dict get $status [$inst getName]]
    }
  }
}

legalize_patch

# The leaf of the nearest register of the group that has room under the fanout limit. Where every such
# leaf is full, the buffers from the nearest ancestor net with room down to the nearest register's leaf
# are copied, so that the new leaf has as many stages as the others.
proc single_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      return $iterm
    }
  }
  return ""
}

proc leaf_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc leaf_with_room {inst ranked group} {
  global block leaf_count new_leaves micron
  set limit $::env(ECO_MAX_FANOUT)
  set reach [expr {$::env(ECO_LEAF_REACH_UM) * $micron}]
  set nets [lsort -unique [lmap item $ranked {[[lindex $item 0] findITerm CLK] getNet}]]
  if {[dict exists $new_leaves $group]} {
    lappend nets {*}[dict get $new_leaves $group]
  }
  set candidates {}
  foreach net $nets {
    set driver [leaf_driver $net]
    lappend candidates [list $net [expr {$driver eq "" ? 0 : [distance $inst $driver]}]]
  }
  foreach item [lsort -integer -index 1 $candidates] {
    lassign $item net length
    if {($limit == 0 || [llength [$net getITerms]] - 1 < $limit) && ($reach == 0 || $length <= $reach)} {
      return $net
    }
  }
  # a copy of the nearest register's leaf and of the buffers above it up to a net with room
  set net [[[lindex $ranked 0 0] findITerm CLK] getNet]
  set stages {}
  while 1 {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || [$driver findITerm CLK] ne "NULL"} {
      error "no room under the fanout limit on the clock above [$net getName] for a new leaf"
    }
    set input [single_input $driver]
    set stages [linsert $stages 0 $driver]
    set net [$input getNet]
    if {$limit == 0 || [llength [$net getITerms]] - 1 < $limit} {
      break
    }
  }
  foreach driver $stages {
    set buffer [odb::dbInst_create $block [$driver getMaster] eco_clock_[incr leaf_count]]
    [$buffer findITerm [[[single_input $driver] getMTerm] getName]] connect $net
    touch $net
    set net [odb::dbNet_create $block eco_clock_net_$leaf_count]
    $net setSigType CLOCK
    foreach iterm [$driver getITerms] {
      if {[$iterm isOutputSignal]} {
        [$buffer findITerm [[$iterm getMTerm] getName]] connect $net
      }
    }
    $buffer setLocation {*}[$inst getLocation]
    $buffer setPlacementStatus PLACED
    puts "new clock buffer [$buffer getName] beside [$driver getName]"
  }
  dict lappend new_leaves $group $net
  return $net
}
set new_leaves [dict create]
set leaf_count 0

# the scan enable of the next flop in the chain, or under a fanout limit that of the nearest scan flop
# whose enable net has room
proc enable_with_room {inst next} {
  global block chain_of scan_enable_pin
  set limit $::env(ECO_MAX_FANOUT)
  set net [[$next findITerm $scan_enable_pin] getNet]
  if {$limit == 0 || [llength [$net getITerms]] - 1 < $limit} {
    return $net
  }
  set ranked {}
  foreach name [dict keys $chain_of] {
    set flop [$block findInst $name]
    if {$flop ne "NULL"} {
      lappend ranked [list $flop [distance $inst $flop]]
    }
  }
  foreach item [lsort -integer -index 1 $ranked] {
    set net [[[lindex $item 0] findITerm $scan_enable_pin] getNet]
    if {[llength [$net getITerms]] - 1 < $limit} {
      return $net
    }
  }
  error "no scan enable net with room under the fanout limit near [$inst getName]"
}

proc distance {a b} {
  lassign [$a getLocation] ax ay
  lassign [$b getLocation] bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

# new registers: clock from the leaf of the nearest register of their group, scan before the nearest
# flop of a chain of that clock, with that flop's scan enable
set chain_clock [dict create]
set report [open $::env(ECO_CHAINS_IN)]
foreach line [split [read $report] "\n"] {
  if {[regexp {^(\d+)\s+(\S+)\s+\d+\s} $line -> index clock]} {
    dict set chain_clock $index $clock
  }
}
close $report
set inserted [dict create]
foreach entry $::eco_added {
  lassign $entry name siblings
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "new register $name is not in the database"
  }
  set ranked {}
  foreach name $siblings {
    set sibling [$block findInst $name]
    lappend ranked [list $sibling [distance $inst $sibling]]
  }
  set ranked [lsort -integer -index 1 $ranked]
  set nearest [lindex $ranked 0 0]
  set clock_net [leaf_with_room $inst $ranked [lindex $siblings 0]]
  [$inst findITerm CLK] connect $clock_net
  touch $clock_net
  set clock [dict get $chain_clock [dict get $chain_of [$nearest getName]]]
  set next ""
  dict for {index order} $chains {
    if {[dict get $chain_clock $index] ne $clock} {
      continue
    }
    foreach name $order {
      set flop [$block findInst $name]
      if {$next eq "" || [distance $inst $flop] < [distance $inst $next]} {
        set next $flop
        set next_chain $index
      }
    }
  }
  set scan_in [$next findITerm $scan_in_pin]
  set previous [$scan_in getNet]
  set output [$inst findITerm $scan_out_pin]
  if {[$output getNet] eq "NULL"} {
    $output connect [odb::dbNet_create $block "scan_[$inst getName]"]
  }
  $scan_in disconnect
  [$inst findITerm $scan_in_pin] connect $previous
  $scan_in connect [$output getNet]
  set enable [enable_with_room $inst $next]
  [$inst findITerm $scan_enable_pin] connect $enable
  foreach net [list $previous [$output getNet] $enable] {
    touch $net
  }
  set order [dict get $chains $next_chain]
  set position [lsearch -exact $order [$next getName]]
  dict set chains $next_chain [linsert $order $position [$inst getName]]
  dict incr inserted $next_chain
}

# the chain report of the start, with the new flops counted
set report [open $build/eco_scan_chains.txt w]
puts $report [format "%-6s %-6s %7s  %s" chain clock flops "first / last"]
dict for {index order} $chains {
  puts $report [format "%-6d %-6s %7d  %s / %s" $index [dict get $chain_clock $index] [llength $order] \
    [lindex $order 0] [lindex $order end]]
}
close $report

# Only the nets whose pins changed or moved since the snapshot are routed again, with fill taken out
# and put back around the placement.
proc route_patch {snapshot} {
  global block touched fill_masters build
  set rerouted 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} {
      continue
    }
    set name [$net getName]
    if {[dict exists $snapshot $name] && [dict get $snapshot $name] eq [net_pins $net]} {
      continue
    }
    dict set touched $name 1
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr rerouted
  }
  puts "nets to route: $rerouted"
  global_route -end_incremental
  if {$::env(DIODE_CELL) ne ""} {
    global_route -start_incremental
    repair_antennas $::env(DIODE_CELL) -ratio_margin 10
    legalize_patch
    global_route -end_incremental
  }
  connect_supplies
  if {$::env(STACK_SCRIPT) ne ""} {
    source $::env(STACK_SCRIPT)
  }
  filler_placement $fill_masters
  check_placement
  detailed_route -output_drc $build/9_eco.drc.rpt -verbose 1
}

proc remove_fill {} {
  global block fill_masters
  foreach inst [$block getInsts] {
    if {[lsearch -exact $fill_masters [[$inst getMaster] getName]] >= 0} {
      odb::dbInst_destroy $inst
    }
  }
}

proc snapshot {} {
  global block
  set pins [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL"} {
      dict set pins [$net getName] [net_pins $net]
    }
  }
  return $pins
}

# Start cells and the nets that join only start cells are held, so that a repair works on the paths of
# the patch alone.
proc hold_start {} {
  global block start_cells
  set held {}
  foreach inst [$block getInsts] {
    if {[dict exists $start_cells [$inst getName]]} {
      $inst setDoNotTouch 1
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net isDoNotTouch]} {
      continue
    }
    set patch 0
    foreach iterm [$net getITerms] {
      if {![dict exists $start_cells [[$iterm getInst] getName]]} {
        set patch 1
        break
      }
    }
    if {!$patch} {
      $net setDoNotTouch 1
      lappend held $net
    }
  }
  return $held
}

proc release {held} {
  global status
  foreach object $held {
    $object setDoNotTouch 0
    if {[catch {$object getName} name] == 0 && [dict exists $status $name]} {
      $object setPlacementStatus [dict get $status $name]
    }
  }
}

# the constraints again, so that their exceptions take in the new registers
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# Start nets that the patch loads beyond the fanout limit drive their new loads through buffers.
if {$::env(ECO_MAX_FANOUT) > 0} {
  set limit $::env(ECO_MAX_FANOUT)
  set fanout_buffers 0
  foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set before {}
    if {[dict exists $start_pins $name]} {
      set before [lmap pin [dict get $start_pins $name] {string cat [lindex $pin 0] / [lindex $pin 1]}]
    }
    set start_loads 0
    set new_loads {}
    set clocked 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      if {[[$iterm getMTerm] getName] eq "CLK"} {
        set clocked 1
      }
      if {[string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]] in $before} {
        incr start_loads
      } else {
        lappend new_loads $iterm
      }
    }
    if {$clocked || [llength $new_loads] == 0 || $start_loads + [llength $new_loads] <= $limit} {
      continue
    }
    for {set first 0} {$first < [llength $new_loads]} {incr first $limit} {
      set pins [lmap iterm [lrange $new_loads $first [expr {$first + $limit - 1}]] {
        string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]
      }]
      insert_buffer -buffer_cell $::env(ECO_FANOUT_BUFFER) -load_pins [get_pins $pins] -buffer_name eco_fanout \
        -net_name eco_fanout
      incr fanout_buffers
    }
  }
  puts "fanout buffers: $fanout_buffers"
}

# The patch, as synthesized without wires, is sized and buffered for its placement before it is routed.
# Start paths can read worse on these estimates than on their routes, and the repair, which cannot change
# them, would stop at the worst of them, so its hook has it close every end within its reach.
global_route -end_incremental
estimate_parasitics -placement
source $::env(ECO_REPAIR_SETTINGS)
set held [hold_start]
global_route -start_incremental
repair_design
repair_timing -setup -repair_tns 100 -setup_margin $::env(ECO_SETUP_MARGIN)
release $held
legalize_patch

connect_supplies
route_patch $start_pins

# setup and hold repaired again on the extracted routes
source flow/extraction.tcl
set_cut_resistance
proc extracted_slack {} {
  global build
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $build/9_eco.spef
  read_corner_parasitics $build/9_eco.spef
  return [list [sta::worst_slack -max] [sta::worst_slack -min]]
}
for {set round 1} {$round <= $::env(ECO_REPAIR_ROUNDS)} {incr round} {
  lassign [extracted_slack] setup hold
  puts "repair round $round: worst setup slack $setup, worst hold slack $hold"
  if {$setup >= 0 && $hold >= $::env(HOLD_MARGIN)} {
    break
  }
  remove_fill
  set before [snapshot]
  set held [hold_start]
  global_route -start_incremental
  repair_design
  repair_timing -setup -repair_tns 100 -setup_margin $::env(ECO_SETUP_MARGIN)
  repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
  release $held
  legalize_patch
  route_patch $before
}
check_antennas -report_file $build/9_eco.antenna.txt

# what moved, changed size or went, fill aside
set moved 0
set resized 0
set gone 0
foreach {name start} $start_cells {
  lassign $start master x y
  if {[lsearch -exact $fill_masters [$master getName]] >= 0} {
    continue
  }
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    incr gone
    continue
  }
  if {[$inst getMaster] ne $master} {
    incr resized
  }
  lassign [$inst getLocation] nx ny
  if {$nx != $x || $ny != $y} {
    incr moved
    puts "moved: $name"
  }
}
puts "start cells moved: $moved, resized: $resized, removed: $gone"
set list [open $build/eco_rerouted.txt w]
puts $list [join [lsort [dict keys $touched]] "\n"]
close $list
set list [open $build/eco_removed.txt w]
puts $list [join $removed "\n"]
close $list

save_stage 9_eco

# timing on extracted wires, read into each corner as sign-off reads it
extracted_slack
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/9_eco.electrical.txt
report_stage 9_eco
