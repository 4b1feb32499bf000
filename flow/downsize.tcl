# Setup repair sizes cells up for the paths that miss and leaves them so once they meet, and it judges
# spare slack by area alone. Here each cell with slack to spare takes the smallest cell of its family and
# function (on ASAP7 also of a higher threshold voltage) with which every pin of it keeps the margin.

# a register's size moves only the paths that it launches
proc worst_pin_slack {inst} {
  set worst 1e30
  set pins [get_pins -quiet -of_objects $inst]
  if {[[[sta::sta_to_db_inst $inst] getMaster] isSequential]} {
    set pins [get_pins -quiet -of_objects $inst -filter "direction == output"]
  }
  foreach pin $pins {
    set slack [get_property $pin slack_max]
    if {$slack ne "INF" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

proc threshold_rank {name} {
  set rank 0
  foreach pattern $::env(DOWNSIZE_THRESHOLDS) {
    if {[regexp $pattern $name]} {
      return $rank
    }
    incr rank
  }
  return 0
}

# cells of the same function and family with less area or a higher threshold, smallest first
proc lighter_cells {master} {
  set cell [lindex [get_lib_cells -quiet */$master] 0]
  if {$cell eq ""} {
    return {}
  }
  set family [regsub -all $::env(DOWNSIZE_FAMILY) $master {}]
  set area [get_property $cell area]
  set rank [threshold_rank $master]
  set options {}
  foreach other [sta::find_equiv_cells $cell] {
    set name [get_name $other]
    if {$name eq $master || ![dict exists $::downsize_allowed $name]} {
      continue
    }
    if {[regsub -all $::env(DOWNSIZE_FAMILY) $name {}] ne $family} {
      continue
    }
    set other_area [get_property $other area]
    set other_rank [threshold_rank $name]
    if {$other_area <= $area && $other_rank <= $rank && ($other_area < $area || $other_rank < $rank)} {
      lappend options [list $name [expr {$other_area * 10 + $other_rank}]]
    }
  }
  return [lmap option [lsort -real -increasing -index 1 $options] {lindex $option 0}]
}

# cells that the layout may use
set ::downsize_allowed {}
foreach cell [get_lib_cells */*] {
  set name [get_name $cell]
  set barred 0
  foreach pattern $::env(LAYOUT_DONT_USE) {
    if {[string match $pattern $name]} {
      set barred 1
    }
  }
  if {!$barred} {
    dict set ::downsize_allowed $name 1
  }
}

# every cell but those that drive a clock net, and gates, ties and fill
set margin $::env(DOWNSIZE_MARGIN)
set candidates {}
foreach inst [get_cells *] {
  set master [get_property $inst ref_name]
  if {[regexp $::env(DOWNSIZE_SKIP) $master] || [[sta::sta_to_db_inst $inst] isDoNotTouch]} {
    continue
  }
  set on_clock 0
  foreach iterm [[sta::sta_to_db_inst $inst] getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      set on_clock 1
    }
  }
  if {$on_clock} {
    continue
  }
  # cells that no timed path passes, such as those on the test_mode tree that the layout holds at 0,
  # stay as repair left them, since their slew is checked in the modes where they switch
  set slack [worst_pin_slack $inst]
  if {$slack < 1e30 && $slack > $margin && [llength [lighter_cells $master]] > 0} {
    lappend candidates [list $inst $slack]
  }
}

# most slack first, at most three tries a cell; a move stands only if no slew or load limit is newly broken
proc limit_violations {} {
  return [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
}
set violations [limit_violations]
set resized 0
foreach entry [lsort -real -decreasing -index 1 $candidates] {
  set inst [lindex $entry 0]
  set master [get_property $inst ref_name]
  foreach move [lrange [lighter_cells $master] 0 2] {
    replace_cell $inst $move
    if {[worst_pin_slack $inst] >= $margin && [limit_violations] <= $violations} {
      incr resized
      break
    }
    replace_cell $inst $master
  }
}
puts "downsize: [llength $candidates] cells with slack over $margin and a lighter cell, $resized changed"
