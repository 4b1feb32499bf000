add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains CORE -pins {M9}

# rails along the rows, VSS on even row edges and VDD on odd ones
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins

# M9 taps every rail by a via stack, so each net repeats within 25 um. The straps stand in pairs,
# VDD and VSS 3.6 um apart, placed so that the rails at both core edges run at most 7.3 um to a
# strap of their net; single straps left the edge rails 14 to 17 um long, and 3.4% of drop.
add_pdn_stripe -grid core -layer M9 -width 1.6 -pitch 20.0 -spacing 2.0 -offset 4.5

# M8 runs along the rails, so it ties the M9 straps together and taps no rail. A strap over a rail
# would cut that rail off from M9, and vias along a whole rail would block M2 to M7, so each strap is
# narrow and lies in the gap between two rails (78 rows a pitch, 39 between the nets).
add_pdn_stripe -grid core -layer M8 -width 0.08 -pitch 21.06 -spacing 10.45 -offset 5.535 -starts_with GROUND

# Wider cut pitches keep the V6 and V8 spacing. At most four cuts across an M9 strap keep the stack's
# landing pads under the 0.64 um that M7 allows across its direction (M7.W.2).
add_pdn_connect -grid core -layers {M1 M9} -cut_pitch 0.114 -max_columns 4
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# The router puts no V1 within the corner spacing of a rail stack's V1, which V1.S.3 asks and the
# router's rules do not know, so V1 is blocked just around the stacks' cuts once the grid stands.
proc after_grid {} {
  set block [ord::get_db_block]
  set keep [expr {round(0.04 * [$block getDbUnitsPerMicron])}]
  set cut [[ord::get_db_tech] findLayer V1]
  set count 0
  foreach name {VDD VSS} {
    foreach wire [[$block findNet $name] getSWires] {
      foreach shape [$wire getWires] {
        if {![$shape isVia]} {
          continue
        }
        set cuts {}
        foreach box [$shape getViaBoxes] {
          if {[$box getTechLayer] eq $cut} {
            lappend cuts [$box xMin] [$box yMin] [$box xMax] [$box yMax]
          }
        }
        if {$cuts eq ""} {
          continue
        }
        set xs [lmap {x0 y0 x1 y1} $cuts {list $x0 $x1}]
        set ys [lmap {x0 y0 x1 y1} $cuts {list $y0 $y1}]
        set xs [concat {*}$xs]
        set ys [concat {*}$ys]
        odb::dbObstruction_create $block $cut [expr {[tcl::mathfunc::min {*}$xs] - $keep}] \
          [expr {[tcl::mathfunc::min {*}$ys] - $keep}] [expr {[tcl::mathfunc::max {*}$xs] + $keep}] \
          [expr {[tcl::mathfunc::max {*}$ys] + $keep}]
        incr count
      }
    }
  }
  puts "V1 blocked around $count rail stacks"
}
