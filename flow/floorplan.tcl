source flow/setup.tcl

source $build/floorplan.tcl
source flow/scan_swap.tcl
read_sdc $::env(SDC)

# rows, tracks and taps
source $::env(TRACKS)
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
if {$::env(TAP_CELL) ne ""} {
  tapcell -distance $::env(TAP_DISTANCE) -tapcell_master $::env(TAP_CELL) -endcap_master $::env(TAP_CELL)
}

source $build/pins.tcl

source $::env(PDN_SCRIPT)
pdngen

# each supply one connected grid, for the make target that runs in CI
set checks [open $build/1_floorplan.checks w]
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    puts $checks "power grid $net: $message"
  }
}
close $checks

report_design_area
save_stage 1_floorplan
