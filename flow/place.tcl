source flow/setup.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# regions of the data flow guide global placement only, so that later buffers and legalization are free
source $build/bands.tcl
foreach name [lsort [array names region_box]] {
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  lassign $region_box($name) x0 y0 x1 y1
  odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
  set group [odb::dbGroup_create $region $name]
  foreach inst_name $region_members($name) {
    $group addInst [$block findInst $inst_name]
  }
}
puts "regions: [llength [array names region_box]]"

global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY) -keep_resize_below_overflow 0

foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

source flow/spares.tcl

# checks that hold the flow, written for the make target that runs in CI
set checks [open $build/2_place.checks w]

# every endpoint timed, but for scan inputs that the next stage stitches
with_output_to_variable endpoints {
  check_setup -unconstrained_endpoints -verbose
}
foreach line [lrange [split $endpoints "\n"] 1 end] {
  set pin [string trim $line]
  if {$pin ne "" && ![string match "*/$::env(SCAN_IN_PIN)" $pin]} {
    puts $checks "unconstrained endpoint $pin"
  }
}

# every supply pin on its net
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      puts $checks "unconnected supply [$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
close $checks

estimate_parasitics -placement
report_stage 2_place
save_stage 2_place
