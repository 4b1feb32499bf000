source flow/setup.tcl
set block [ord::get_db_block]
set scan_in_pin $::env(SCAN_IN_PIN)
set scan_out_pin $::env(SCAN_OUT_PIN)

# clock port behind a clock pin, through clock gates, buffers and inverters
proc clock_source {net} {
  global clock_of
  if {[info exists clock_of($net)]} {
    return $clock_of($net)
  }
  set source ""
  foreach bterm [$net getBTerms] {
    set source [$bterm getName]
  }
  if {$source eq ""} {
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set inputs {}
      foreach pin [$inst getITerms] {
        if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
          lappend inputs $pin
        }
      }
      # a clock gate passes its clock pin, a buffer or inverter its only input
      set clock_pin [$inst findITerm CLK]
      if {$clock_pin ne "NULL" && [$clock_pin getNet] ne "NULL"} {
        set source [clock_source [$clock_pin getNet]]
      } elseif {[llength $inputs] == 1} {
        set source [clock_source [[lindex $inputs 0] getNet]]
      }
    }
  }
  set clock_of($net) $source
  return $source
}

proc output_net {inst} {
  global block scan_out_pin
  set pin [$inst findITerm $scan_out_pin]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_[$inst getName]"]
    $pin connect $net
  }
  return $net
}

# scan flops by clock domain
set flops {}
foreach inst [$block getInsts] {
  if {[$inst findITerm $scan_in_pin] eq "NULL" || [string match spare_* [$inst getName]]} {
    continue
  }
  set clock [clock_source [[$inst findITerm CLK] getNet]]
  if {$clock eq ""} {
    error "no clock port found for [$inst getName]"
  }
  dict lappend flops $clock $inst
}

# a synchronizer's first stage is fed from another domain or from a port, through buffers and
# inverters at most
proc first_stage {inst clock} {
  set net [[$inst findITerm D] getNet]
  for {set depth 0} {$depth < 4 && $net ne "NULL"} {incr depth} {
    if {[llength [$net getBTerms]] > 0} {
      return 1
    }
    set next "NULL"
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set driver [$iterm getInst]
      set clock_pin [$driver findITerm CLK]
      if {$clock_pin ne "NULL"} {
        return [expr {[clock_source [$clock_pin getNet]] ne $clock}]
      }
      set inputs {}
      foreach pin [$driver getITerms] {
        if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
          lappend inputs $pin
        }
      }
      if {[llength $inputs] == 1} {
        set next [[lindex $inputs 0] getNet]
      }
    }
    set net $next
  }
  return 0
}

# chains for each clock and the ports they use, in the order of the ports from west to east
set plan {}
set next_port 0
foreach {clock count} $::env(SCAN_CHAINS) {
  dict set plan $clock [list $next_port $count]
  incr next_port $count
}

proc location {inst} {
  lassign [$inst getLocation] x y
  return [list $x $y]
}

# Flops of a domain are cut into vertical stripes of equal count, one chain each. A chain starts at the
# south edge, climbs the west half of its stripe and comes down the east half, row band by row band.
proc order_stripe {insts band_height} {
  set items {}
  foreach inst $insts {
    lassign [location $inst] x y
    lappend items [list $inst $x $y]
  }
  set items [lsort -real -index 1 $items]
  set half [expr {[llength $items] / 2}]
  set west [lrange $items 0 [expr {$half - 1}]]
  set east [lrange $items $half end]
  set keyed {}
  foreach item $west {
    lassign $item inst x y
    set band [expr {int($y / $band_height)}]
    lappend keyed [list $inst 0 $band [expr {$band % 2 ? -$x : $x}]]
  }
  foreach item $east {
    lassign $item inst x y
    set band [expr {int($y / $band_height)}]
    lappend keyed [list $inst 1 [expr {-$band}] [expr {$band % 2 ? $x : -$x}]]
  }
  set ordered {}
  foreach item [lsort -integer -index 1 [lsort -integer -index 2 [lsort -real -index 3 $keyed]]] {
    lappend ordered [lindex $item 0]
  }
  return $ordered
}

lassign $::env(SCAN_OUT_GATE) gate_name gate_data_pin gate_enable_pin gate_output_pin
set gate_master [[ord::get_db] findMaster $gate_name]
set test_mode_net [[$block findBTerm test_mode] getNet]
set buffer_master [[ord::get_db] findMaster $::env(PORT_BUFFER)]
foreach mterm [$buffer_master getMTerms] {
  if {[$mterm getSigType] eq "SIGNAL"} {
    set [expr {[$mterm getIoType] eq "INPUT" ? "buffer_input_pin" : "buffer_output_pin"}] [$mterm getName]
  }
}

set site [[lindex [$block getRows] 0] getSite]
set band_height [expr {4 * [$site getHeight]}]
set report [open $build/scan_chains.txt w]
puts $report [format "%-6s %-6s %7s  %s" chain clock flops "first / last"]
set chain_total 0
foreach clock [dict keys $plan] {
  lassign [dict get $plan $clock] first_port count
  if {![dict exists $flops $clock]} {
    error "no scan flops on clock $clock"
  }
  set domain [dict get $flops $clock]
  set sorted {}
  foreach inst $domain {
    lappend sorted [list $inst {*}[location $inst]]
  }
  set sorted [lsort -real -index 1 $sorted]
  set size [expr {double([llength $sorted]) / $count}]
  for {set chain 0} {$chain < $count} {incr chain} {
    set stripe {}
    foreach item [lrange $sorted [expr {round($chain * $size)}] [expr {round(($chain + 1) * $size) - 1}]] {
      lappend stripe [lindex $item 0]
    }
    set ordered [order_stripe $stripe $band_height]

    # never end on a synchronizer's first stage, so that the scan output is no crossing
    for {set index [expr {[llength $ordered] - 1}]} {$index > 0} {incr index -1} {
      if {![first_stage [lindex $ordered $index] $clock]} {
        break
      }
    }
    set last [lindex $ordered $index]
    set ordered [concat [lreplace $ordered $index $index] [list $last]]

    # stitch: port, each flop's output to the next scan input, port
    set port [expr {$first_port + $chain}]
    set in_port [$block findBTerm "scan_in\[$port\]"]
    set out_port [$block findBTerm "scan_out\[$port\]"]
    set in_net [$in_port getNet]
    if {$in_net eq "NULL"} {
      set in_net [odb::dbNet_create $block "scan_in_$port"]
      $in_port connect $in_net
    }
    set previous $in_net
    foreach inst $ordered {
      [$inst findITerm $scan_in_pin] connect $previous
      set previous [output_net $inst]
    }

    # The RTL ties the scan output low, and the bench holds it to 0 outside test, so the chain's end
    # reaches the port through an AND with test_mode and a port buffer. Both are kept from repair,
    # and the buffer is placed here, since buffer_ports passes over an output that a mode holds.
    lassign [location [lindex $ordered end]] x y
    set gate [odb::dbInst_create $block $gate_master "scan_out_gate_$port"]
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
    [$gate findITerm $gate_data_pin] connect $previous
    [$gate findITerm $gate_enable_pin] connect $test_mode_net
    set gated_net [odb::dbNet_create $block "scan_out_gated_$port"]
    [$gate findITerm $gate_output_pin] connect $gated_net
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$port"]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm $buffer_input_pin] connect $gated_net
    set buffered_net [odb::dbNet_create $block "scan_out_buffered_$port"]
    [$buffer findITerm $buffer_output_pin] connect $buffered_net
    $gate setDoNotTouch 1
    $buffer setDoNotTouch 1

    # the output port leaves its tie cell, which goes once it drives nothing
    set tie_net [$out_port getNet]
    $out_port disconnect
    $out_port connect $buffered_net
    if {$tie_net ne "NULL" && [llength [$tie_net getBTerms]] == 0} {
      set loads 0
      foreach iterm [$tie_net getITerms] {
        if {[$iterm isInputSignal]} {
          incr loads
        }
      }
      if {$loads == 0} {
        foreach iterm [$tie_net getITerms] {
          odb::dbInst_destroy [$iterm getInst]
        }
        odb::dbNet_destroy $tie_net
      }
    }
    puts $report [format "%-6d %-6s %7d  %s / %s" $port $clock [llength $ordered] \
      [[lindex $ordered 0] getName] [[lindex $ordered end] getName]]
    incr chain_total [llength $ordered]
  }
}
set first_stages {}
dict for {clock insts} $flops {
  foreach inst $insts {
    if {[first_stage $inst $clock]} {
      lappend first_stages [$inst getName]
    }
  }
}
puts $report "\nfed from a port or another clock, never a chain end: [llength $first_stages]"
foreach name [lsort $first_stages] {
  puts $report "  $name"
}
close $report

set scan_flops 0
dict for {clock insts} $flops {
  incr scan_flops [llength $insts]
  if {![dict exists $plan $clock]} {
    error "scan flops on clock $clock have no chain"
  }
}
if {$chain_total != $scan_flops} {
  error "$chain_total flops in chains, $scan_flops scan flops"
}
puts "scan chains: $chain_total flops"

# the output gates join the supplies and the rows
connect_supplies
detailed_placement

estimate_parasitics -placement
report_stage 3_scan
save_stage 3_scan
