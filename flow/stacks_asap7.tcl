set block [ord::get_db_block]
set cut_layer [[ord::get_db_tech] findLayer V1]
set micron [$block getDbUnitsPerMicron]
set space [expr {round(0.030 * $micron)}]
set keep [expr {round(0.04 * $micron)}]

# a stack moves by at most one site
set reach [expr {round(0.054 * $micron)}]

proc cut_boxes {boxes layer} {
  set cuts {}
  foreach box $boxes {
    if {[$box getTechLayer] eq $layer} {
      lappend cuts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $cuts
}

# true when no cut of a stack, moved by shift, comes within space corner to corner of another cut.
# Cuts that overlap in x or y are aligned, and V1.S.1 governs them.
proc corners_clear {cuts others shift space} {
  foreach cut $cuts {
    lassign $cut x0 y0 x1 y1
    foreach other $others {
      lassign $other a0 b0 a1 b1
      set gap_x [expr {max($a0 - $x1 - $shift, $x0 + $shift - $a1)}]
      set gap_y [expr {max($b0 - $y1, $y0 - $b1)}]
      if {$gap_x >= 0 && $gap_y >= 0 && $gap_x * $gap_x + $gap_y * $gap_y < $space * $space} {
        return 0
      }
    }
  }
  return 1
}

# cells' own V1 cuts within reach of a rail, by the y of that rail
set master_cuts [dict create]
set rail_cuts [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {![dict exists $master_cuts $name]} {
    set boxes [$master getObstructions]
    foreach mterm [$master getMTerms] {
      foreach mpin [$mterm getMPins] {
        lappend boxes {*}[$mpin getGeometry]
      }
    }
    set near {}
    foreach cut [cut_boxes $boxes $cut_layer] {
      lassign $cut x0 y0 x1 y1
      if {$y0 < 2 * $space || $y1 > [$master getHeight] - 2 * $space} {
        lappend near $cut
      }
    }
    dict set master_cuts $name $near
  }
  set near [dict get $master_cuts $name]
  if {$near eq ""} {
    continue
  }
  set transform [$inst getTransform]
  set bottom [[$inst getBBox] yMin]
  set top [[$inst getBBox] yMax]
  foreach cut $near {
    set rect [odb::Rect]
    $rect init {*}$cut
    $transform apply $rect
    set rail [expr {[$rect yMin] - $bottom < $top - [$rect yMax] ? $bottom : $top}]
    dict lappend rail_cuts $rail [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
  }
}

# The grid is built before placement, and neither the grid nor the router knows the corner spacing of
# V1 (V1.S.3, 30 nm). The scan flops and clock gates hold V1 cuts of their own 27 nm from the rail, so
# each rail stack's M1-M2 via is moved along its rail by the least amount that keeps 30 nm corner to
# corner from every such cut. The rest of the stack stays where it is. V1 is then blocked for the
# router 40 nm around the stack's cuts, which keeps the router's own vias as far away.
set stacks 0
set moved 0
set largest 0
foreach name {VDD VSS} {
  foreach wire [[$block findNet $name] getSWires] {
    set vias {}
    foreach shape [$wire getWires] {
      if {[$shape isVia] && [cut_boxes [$shape getViaBoxes] $cut_layer] ne ""} {
        lappend vias $shape
      }
    }
    foreach shape $vias {
      set cuts [cut_boxes [$shape getViaBoxes] $cut_layer]
      set left [tcl::mathfunc::min {*}[lmap cut $cuts {lindex $cut 0}]]
      set right [tcl::mathfunc::max {*}[lmap cut $cuts {lindex $cut 2}]]
      set bottom [tcl::mathfunc::min {*}[lmap cut $cuts {lindex $cut 1}]]
      set top [tcl::mathfunc::max {*}[lmap cut $cuts {lindex $cut 3}]]
      set rail [expr {($bottom + $top) / 2}]
      set others {}
      if {[dict exists $rail_cuts $rail]} {
        foreach other [dict get $rail_cuts $rail] {
          if {[lindex $other 2] > $left - $reach - $space && [lindex $other 0] < $right + $reach + $space} {
            lappend others $other
          }
        }
      }
      set shift ""
      for {set step 0} {$step <= $reach} {incr step} {
        foreach candidate [lsort -unique [list $step [expr {-$step}]]] {
          if {$shift eq "" && [corners_clear $cuts $others $candidate $space]} {
            set shift $candidate
          }
        }
        if {$shift ne ""} {
          break
        }
      }
      if {$shift eq ""} {
        error "no place along the rail for the stack via at [$shape getViaXY]"
      }
      if {$shift != 0} {
        lassign [$shape getViaXY] x y
        set via [$shape getBlockVia]
        if {$via eq "NULL"} {
          set via [$shape getTechVia]
        }
        set type [$shape getWireShapeType]
        odb::dbSBox_destroy $shape
        odb::dbSBox_create $wire $via [expr {$x + $shift}] $y $type
        incr moved
        set largest [expr {max($largest, abs($shift))}]
      }
      odb::dbObstruction_create $block $cut_layer [expr {$left + $shift - $keep}] [expr {$bottom - $keep}] \
        [expr {$right + $shift + $keep}] [expr {$top + $keep}]
      incr stacks
    }
  }
}
puts "rail stacks: $moved of $stacks moved along the rail, by at most [expr {$largest * 1000 / $micron}] nm, and V1 blocked around each"
