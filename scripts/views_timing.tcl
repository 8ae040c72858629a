# Port timing of the routed block at one corner, in the terms of its Liberty model

set corner $::env(VIEWS_CORNER)
set figures $::env(VIEWS_FIGURES)
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM

# Libraries of this corner
# The names are spelled out because the FF folder also holds a later SIMPLE RVT release, which the
# platform does not read. Two releases of one cell would leave the delays to the order of reading.
foreach vt {LVT RVT SLVT} {
  foreach name [list AO_${vt}_${corner}_nldm_211120.lib.gz INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
                  OA_${vt}_${corner}_nldm_211120.lib.gz SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
                  SEQ_${vt}_${corner}_nldm_220123.lib] {
    read_liberty $lib_dir/asap7sc7p5t_$name
  }
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeregfile_64x64} {
  read_liberty $lib_dir/$macro.lib
}

# Routed block with its parasitics and constraints
read_db $::env(VIEWS_ODB)
read_spef $::env(VIEWS_SPEF)
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]
# Clock edges count from the clock ports, as in the model
set_clock_latency -source 0 [all_clocks]

set ports [get_ports $::env(VIEWS_PORTS)]
set inputs {}
set outputs {}
foreach port $ports {
  switch [get_property $port direction] {
    input { lappend inputs $port }
    output { lappend outputs $port }
  }
}
if {[llength $inputs] == 0 || [llength $outputs] == 0} {
  puts "FAIL views timing: the patterns '$::env(VIEWS_PORTS)' match [llength $inputs] inputs and [llength $outputs] outputs"
  exit 1
}

set out [open $figures w]
puts $out "corner $corner"

proc ps {seconds} {
  format %.3f [expr {$seconds * 1e12}]
}

# Every path is launched and captured by one clock, one cycle apart for setup and in the same edge for
# hold. Anything else would need a multicycle or a crossing in the model, so it stops the check.
proc expect_single_cycle {path_end what} {
  set launch [get_name [$path_end startpoint_clock]]
  set capture [get_name [$path_end target_clk]]
  set period [get_property [get_clocks $capture] period]
  set edge [expr {[$path_end min_max] eq "max" ? $period : 0.0}]
  if {$launch ne $capture || abs([$path_end target_clk_time] * 1e12 - $edge) > 0.01} {
    puts "FAIL views timing: $what is timed from $launch to $capture at [ps [$path_end target_clk_time]] ps"
    exit 1
  }
  return $capture
}

# Constraints at an input, as the model states them: from the port's own arrival to the capturing
# clock's arrival at the register, taken against the clock edge at the clock port. Uncertainty is
# the top's, so it stays out.
proc input_figures {out point port} {
  set name [get_full_name $port]
  foreach edge {rise fall} {
    foreach check {setup hold} min_max {max min} {
      set worst [dict create]
      foreach path_end [find_timing_paths -${edge}_from $port -path_delay $min_max \
                          -group_path_count 5 -endpoint_path_count 1] {
        if {![$path_end is_check]} {
          puts "FAIL views timing: $name reaches [get_full_name [$path_end pin]], which is no register"
          exit 1
        }
        set clock [expect_single_cycle $path_end "$check from $name"]
        set start [lindex [$path_end points] 0]
        if {[get_full_name [$start pin]] ne $name} {
          puts "FAIL views timing: a path from $name starts at [get_full_name [$start pin]]"
          exit 1
        }
        set data [expr {[$path_end data_arrival_time] - [$start arrival]}]
        set clock_delay [expr {[$path_end target_clk_arrival] - [$path_end target_clk_time]}]
        if {$check eq "setup"} {
          set value [expr {$data + [$path_end margin] - $clock_delay}]
        } else {
          set value [expr {$clock_delay + [$path_end margin] - $data}]
        }
        if {![dict exists $worst $clock] || $value > [dict get $worst $clock]} {
          dict set worst $clock $value
        }
      }
      dict for {clock value} $worst {
        puts $out "arc $point $name $clock $check $edge [ps $value]"
      }
    }
  }
}

# Clock to output, latest and earliest, from the clock edge at the clock port
proc output_figures {out point port} {
  set name [get_full_name $port]
  foreach edge {rise fall} {
    foreach kind {late early} min_max {max min} {
      foreach path_end [find_timing_paths -${edge}_to $port -path_delay $min_max] {
        set clock [expect_single_cycle $path_end "the $kind path to $name"]
        puts $out "arc $point $name $clock $kind $edge [ps [$path_end data_arrival_time]]"
      }
    }
  }
}

# Operating points, each a transition at every input and an external load at every output
set point 0
foreach {transition load} $::env(VIEWS_POINTS) {
  incr point
  set_input_transition $transition [all_inputs]
  set_load -pin_load $load [all_outputs]
  puts $out "point $point transition $transition load $load"
  foreach port $inputs {
    input_figures $out $point $port
  }
  foreach port $outputs {
    output_figures $out $point $port
  }
}

puts $out "end"
close $out
puts "wrote $figures: [llength $inputs] inputs and [llength $outputs] outputs at $point points"
