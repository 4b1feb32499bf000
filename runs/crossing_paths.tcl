# Worst path of each clock-domain crossing bound, on a sign-off run's layout and parasitics:
#   SIGNOFF_RUN=build/runs/NAME KIT=asap7 MODE=func CORNER=SS openroad -no_splash -exit runs/crossing_paths.tcl

set run $::env(SIGNOFF_RUN)
set corner $::env(CORNER)
set mode $::env(MODE)

# the Liberty that sign-off read at this corner, from its own timing script
set script [open $run/timing/$mode/$corner/sta.tcl]
set libs {}
while {[gets $script line] >= 0} {
  if {[regexp {^set ::so::libs \[list (.*)\]$} $line -> words]} {
    set libs $words
  }
}
close $script
if {$libs eq {}} {
  error "no Liberty list in $run/timing/$mode/$corner/sta.tcl"
}

foreach lib $libs {
  read_liberty $lib
}
read_db $run/layout/final.odb
read_spef $run/parasitics/$corner.spef
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
read_sdc constraints/$::env(KIT)/$mode.sdc

# synchronizer first stages, held words, reset pins
set clk_first_stages [get_pins -hierarchical {*u_config_request_sync*first_stage*/D *u_status_acknowledge_sync*first_stage*/D}]
set pclk_first_stages [get_pins -hierarchical {*u_config_acknowledge_sync*first_stage*/D *u_configured_sync*first_stage*/D *u_status_request_sync*first_stage*/D}]
foreach {name from to} [list \
  "request and status acknowledge into clk" [get_clocks pclk] $clk_first_stages \
  "acknowledge, status request and configured level into pclk" [get_clocks clk] $pclk_first_stages \
  "configuration word" [get_cells -hierarchical *u_config_sync*config_hold*] [get_clocks clk] \
  "status word" [get_cells -hierarchical *u_config_sync*status_hold*] [get_clocks pclk] \
  "rst_n" [get_ports rst_n] {} \
  "presetn" [get_ports presetn] {}] {
  if {$to eq {}} {
    set paths [find_timing_paths -from $from -path_delay max -group_path_count 1]
  } else {
    set paths [find_timing_paths -from $from -to $to -path_delay max -group_path_count 1]
  }
  if {[llength $paths] == 0} {
    error "no path for $name"
  }
  set path [lindex $paths 0]
  puts [format "CROSSING %s | %s | %s | required %.4f | arrival %.4f | slack %.4f" $mode $corner $name \
    [sta::time_sta_ui [$path data_required_time]] [sta::time_sta_ui [$path data_arrival_time]] [sta::time_sta_ui [$path slack]]]
}

# insertion of each clock at its registers
foreach clock {clk pclk} {
  report_clock_latency -clock $clock
}
