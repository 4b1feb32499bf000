foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}
read_verilog $::env(FLAT_NETLIST)
link_design $::env(TOP)

set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

# the point at which the models are read; the load must be set before the parasitics are read
set_cmd_units -time ns -capacitance fF
set_input_transition $::env(FLAT_SLEW_NS) [all_inputs]
set_load $::env(FLAT_LOAD_FF) [all_outputs]
read_spef $::env(FLAT_SPEF)

# every net annotated that has a load; the inputs that the design leaves unread have none
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found \d+ unannotated drivers\.(.*)Found (\d+) partially unannotated drivers} $annotation -> names partial]} {
  puts "FLAT ERROR cannot read the parasitic annotation report"
  exit 1
}
set loaded {}
foreach name $names {
  set port [llength [get_ports -quiet $name]]
  set net [expr {$port ? [get_nets -quiet $name] : [get_nets -quiet -of_objects [get_pins $name]]}]
  if {$net eq "" || [llength [get_pins -quiet -of_objects $net]] > 1 - $port} {
    lappend loaded $name
  }
}
puts "parasitics: [llength $names] drivers without them, [llength $loaded] of them with a load, $partial partly annotated"
if {[llength $loaded] || $partial != 0} {
  puts "FLAT ERROR no parasitics on [lrange $loaded 0 9]"
  exit 1
}

set output [open $::env(FLAT_OUTPUT) w]
proc ns {seconds} {
  format %.6f [expr {$seconds * 1e9}]
}

set clock_ports {}
foreach clock [all_clocks] {
  foreach source [$clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set data_inputs {}
foreach port [all_inputs] {
  if {[get_full_name $port] ni $clock_ports} {
    lappend data_inputs $port
  }
}

# The chip's arrival at an input counts from its clock's edge at the block's clock port. The constraints come
# without their input delays, which count from the mean arrival at the registers, and each input is timed from 0.
foreach clock [all_clocks] {
  set name [get_full_name $clock]
  set edge [lindex [$clock waveform] 0]
  set_input_delay 0 -clock $clock $data_inputs

  # Setup and hold at each input, as a model's arc holds them: the data path and the register's own check against
  # the clock's arrival at the register, without the uncertainty, which the chip's constraints add.
  foreach port $data_inputs {
    foreach transition {rise fall} {
      foreach side {max min} {
        set worst ""
        foreach end [find_timing_paths -${transition}_from $port -to $clock -path_delay $side \
                       -group_path_count 100000 -endpoint_path_count 1] {
          if {![$end is_check] && ![$end is_gated_clock] && ![$end is_path_delay]} continue
          set data [expr {[$end data_arrival_time] - $edge}]
          set clocked [expr {[$end target_clk_delay] + ($side eq "max" ? -[$end margin] : [$end margin])}]
          set value [expr {$side eq "max" ? $data - $clocked : $clocked - $data}]
          if {$worst eq "" || $value > $worst} {
            set worst $value
          }
        }
        if {$worst ne ""} {
          puts $output "[get_full_name $port]\t$name\t[expr {$side eq "max" ? "setup" : "hold"}]\t$transition\t[ns $worst]"
        }
      }
    }
  }

  # clock-to-output at each output, the latest and the earliest
  foreach port [all_outputs] {
    foreach transition {rise fall} {
      foreach side {max min} {
        set ends [find_timing_paths -from $clock -${transition}_to $port -path_delay $side -group_path_count 1 -endpoint_path_count 1]
        foreach end $ends {
          puts $output "[get_full_name $port]\t$name\tclock_to_output_$side\t$transition\t[ns [expr {[$end data_arrival_time] - $edge}]]"
        }
      }
    }
  }
  unset_input_delay -clock $clock $data_inputs
}
close $output
puts "FLAT DONE"
