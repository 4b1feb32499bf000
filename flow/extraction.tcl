# Extraction as sign-off does it: the cut resistance that sign-off's extraction takes (the platform's
# wire values give IHP's cuts a tenth of it), and each corner's capacitance scaled by the factor with
# which sign-off reads that corner (IHP: 1.12 at slow, 0.88 at fast), by the unit line of a copy of
# the SPEF.

proc set_cut_resistance {} {
  foreach {layer ohms} $::env(CUT_RESISTANCE) {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
  }
}

proc read_corner_parasitics {spef} {
  foreach corner $::corners {
    set factor 1.0
    if {[dict exists $::env(CAPACITANCE_FACTORS) $corner]} {
      set factor [dict get $::env(CAPACITANCE_FACTORS) $corner]
    }
    set copy [file rootname $spef]_$corner.spef
    set source [open $spef]
    set target [open $copy w]
    while {[gets $source line] >= 0} {
      if {[regexp {^\*C_UNIT\s+(\S+)\s+(\S+)} $line -> value unit]} {
        set line "*C_UNIT [expr {$value * $factor}] $unit"
      }
      puts $target $line
    }
    close $source
    close $target
    read_spef -corner $corner $copy
  }
}
