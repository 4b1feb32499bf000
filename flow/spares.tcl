# Spare cells for metal-only changes, placed after global placement in the islands that spares.py lays
# out. Every cell is fixed where it stands, so that legalization moves the logic round it. Combinational
# spares and the ties keep dont_touch. The flops do not, since the tree builder refuses a dont_touch
# sink. They hang as ungated sinks on the root of their region's clock, outside the scan chains.
source $build/spares_plan.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set db [ord::get_db]
set tie_fanout $::env(SPARE_TIE_FANOUT)
set tie_high_pins $::env(SPARE_TIE_HIGH_PINS)

# flop clock by region, clk where none is named
set flop_clocks {}
foreach word $::env(SPARE_FLOP_CLOCKS) {
  lassign [split $word :] region port
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    error "no clock port $port for the spare flops of $region"
  }
  dict set flop_clocks $region [$bterm getNet]
}
set default_clock [[$block findBTerm clk] getNet]

# rows by their lower edge, and the fixed cells that each row already holds
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict set rows [$box yMin] [list $row [$box xMin] [$box xMax]]
}
set row_ys [lsort -integer [dict keys $rows]]
set row_height [expr {[[[lindex [dict get $rows [lindex $row_ys 0]] 0] getSite] getHeight]}]
set site_width [[[lindex [dict get $rows [lindex $row_ys 0]] 0] getSite] getWidth]
set taken {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    continue
  }
  set box [$inst getBBox]
  for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height} {
    dict lappend taken $y [list [$box xMin] [$box xMax]]
  }
}

# the free span of the given width nearest to x
proc free_x {y x width} {
  global taken rows site_width
  lassign [dict get $rows $y] row row_min row_max
  set spans [expr {[dict exists $taken $y] ? [dict get $taken $y] : {}}]
  set x [expr {max($row_min, min($x, $row_max - $width))}]
  set origin [expr {$row_min + (($x - $row_min) / $site_width) * $site_width}]
  set sites [expr {($row_max - $row_min) / $site_width}]
  for {set offset 0} {$offset <= $sites} {incr offset} {
    foreach start [list [expr {$origin + $offset * $site_width}] [expr {$origin - $offset * $site_width}]] {
      if {$start < $row_min || $start + $width > $row_max} {
        continue
      }
      set clash 0
      foreach span $spans {
        lassign $span low high
        if {$start < $high && $start + $width > $low} {
          set clash 1
          break
        }
      }
      if {!$clash} {
        return $start
      }
    }
  }
  error "no room for a spare of width $width in row $y near $x"
}

# orientations as the DEF names them
set def_orient {R0 N R180 S MX FS MY FN R90 W R270 E MXR90 FW MYR90 FE}
set list_file [open $build/spares.txt w]
puts $list_file "# island function instance master x_um y_um orient"
set island_count 0
set cell_count 0
set spare_area 0.0
set flop_count {}
foreach island $spare_islands {
  lassign $island island_name x_um y_um region
  set clock_net [expr {[dict exists $flop_clocks $region] ? [dict get $flop_clocks $region] : $default_clock}]

  # the island's cells, widest first, shared out over its rows
  set members {}
  foreach entry $spare_cells {
    lassign $entry function master_name count
    set master [$db findMaster $master_name]
    for {set index 0} {$index < $count} {incr index} {
      lappend members [list $function $master "${island_name}_${function}_$index"]
    }
  }
  set members [lsort -decreasing -command {apply {{a b} {
    expr {[[lindex $a 1] getWidth] - [[lindex $b 1] getWidth]}
  }}} $members]

  # the rows whose middle lies nearest the island's centre
  set low_edge [expr {round($y_um * $dbu) - $spare_rows * $row_height / 2}]
  set first 0
  foreach y $row_ys {
    if {abs($y - $low_edge) < abs([lindex $row_ys $first] - $low_edge)} {
      set first [lsearch -exact $row_ys $y]
    }
  }
  set first [expr {min($first, [llength $row_ys] - $spare_rows)}]
  set row_members {}
  set row_widths {}
  for {set index 0} {$index < $spare_rows} {incr index} {
    lappend row_members {}
    lappend row_widths 0
  }
  foreach member $members {
    set shortest 0
    for {set index 1} {$index < $spare_rows} {incr index} {
      if {[lindex $row_widths $index] < [lindex $row_widths $shortest]} {
        set shortest $index
      }
    }
    lset row_members $shortest [concat [lindex $row_members $shortest] [list $member]]
    lset row_widths $shortest [expr {[lindex $row_widths $shortest] + [[lindex $member 1] getWidth]}]
  }

  # each row's cells abut, centred on the island and clear of taps
  set instances {}
  for {set index 0} {$index < $spare_rows} {incr index} {
    set y [lindex $row_ys [expr {$first + $index}]]
    lassign [dict get $rows $y] row
    set width [lindex $row_widths $index]
    set x [free_x $y [expr {round($x_um * $dbu) - $width / 2}] $width]
    dict lappend taken $y [list $x [expr {$x + $width}]]
    foreach member [lindex $row_members $index] {
      lassign $member function master name
      set inst [odb::dbInst_create $block $master $name]
      $inst setOrient [$row getOrient]
      $inst setLocation $x $y
      $inst setPlacementStatus FIRM
      lappend instances [list $function $inst]
      set box [$inst getBBox]
      puts $list_file [format "%s %s %s %s %.3f %.3f %s" $island_name $function $name [$master getName] \
        [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] [dict get $def_orient [$row getOrient]]]
      set spare_area [expr {$spare_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
      incr cell_count
      incr x [$master getWidth]
    }
  }

  # inputs on the island's ties, at most tie_fanout each, flops' clocks on the region's clock
  set low_ties {}
  set high_ties {}
  set low_pins {}
  set high_pins {}
  foreach entry $instances {
    lassign $entry function inst
    if {$function eq "tielo"} {
      lappend low_ties $inst
      continue
    }
    if {$function eq "tiehi"} {
      lappend high_ties $inst
      continue
    }
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] ne "INPUT"} {
        continue
      }
      if {[$mterm getName] eq "CLK"} {
        $iterm connect $clock_net
        dict incr flop_count [$clock_net getName]
      } elseif {[$mterm getName] in $tie_high_pins} {
        lappend high_pins $iterm
      } else {
        lappend low_pins $iterm
      }
    }
  }
  foreach {ties pins} [list $low_ties $low_pins $high_ties $high_pins] {
    if {[llength $pins] > [llength $ties] * $tie_fanout} {
      error "$island_name: [llength $pins] pins for [llength $ties] ties of fanout $tie_fanout"
    }
    set index 0
    foreach tie $ties {
      set output ""
      foreach iterm [$tie getITerms] {
        if {[$iterm getSigType] eq "SIGNAL" && [$iterm isOutputSignal]} {
          set output $iterm
        }
      }
      set net [odb::dbNet_create $block "[$tie getName]_net"]
      $output connect $net
      foreach pin [lrange $pins $index [expr {$index + $tie_fanout - 1}]] {
        $pin connect $net
      }
      incr index $tie_fanout
      $net setDoNotTouch 1
    }
  }
  foreach entry $instances {
    lassign $entry function inst
    if {$function ne "flop"} {
      $inst setDoNotTouch 1
    }
  }
  incr island_count
}
close $list_file
connect_supplies
puts [format "spares: %d islands, %d cells, %.2f um2" $island_count $cell_count $spare_area]
dict for {clock count} $flop_count {
  puts "spares: $count flops on $clock"
}
