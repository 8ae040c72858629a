# Sinks and setup slack of every register output and of the buffers on its net, in a placed database

# Libraries and database
foreach lib $::env(CLONE_LIBS) {
  read_liberty $lib
}
read_db $::env(CLONE_DB)
read_sdc $::env(CLONE_SDC)

# Placed parasitics, as the flow estimates them
source $::env(CLONE_RC)
estimate_parasitics -placement

proc slack_of {pin} {
  set slack [get_property $pin slack_max]
  if {$slack eq "" || $slack eq "INF" || abs($slack) > 1e6} {
    return "-"
  }
  return [format %.1f $slack]
}

set buffer_cells [dict create]
proc is_buffer {cell} {
  global buffer_cells
  set master [get_property $cell ref_name]
  if {![dict exists $buffer_cells $master]} {
    set lib_cell [get_lib_cells -quiet -of_objects $cell]
    dict set buffer_cells $master [expr {$lib_cell ne ""
      && ([get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter])}]
  }
  return [dict get $buffer_cells $master]
}

# Walk the net of a register output through buffers and inverters. Every buffer gets a line with its
# own sinks, and every other sink one with the chain of buffers between it and the register.
proc walk {root pin chain out} {
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} {
    return 0
  }
  set loads [get_pins -quiet -of_objects $net -filter "direction==input"]
  set ports [get_ports -quiet -of_objects $net -filter "direction==output"]
  foreach port $ports {
    puts $out [join [list sink $root [join $chain ,] [get_full_name $port] [slack_of $port]] "\t"]
  }
  foreach load $loads {
    set cell [get_cells -of_objects $load]
    if {[is_buffer $cell]} {
      set buffer_out [get_pins -of_objects $cell -filter "direction==output"]
      set buffer [get_full_name $cell]
      set sinks [walk $root $buffer_out [concat $chain [list $buffer]] $out]
      puts $out [join [list buffer $root [join $chain ,] $buffer [get_property $cell ref_name] $sinks \
        [slack_of $buffer_out]] "\t"]
    } else {
      puts $out [join [list sink $root [join $chain ,] [get_full_name $load] [slack_of $load]] "\t"]
    }
  }
  return [expr {[llength $loads] + [llength $ports]}]
}

set out [open $::env(CLONE_OUT) w]
puts $out [join [list database $::env(CLONE_DB)] "\t"]
report_worst_slack -max -digits 1
puts $out [join [list worst_slack [format %.1f [sta::worst_slack -max]]] "\t"]

# Every buffer and inverter, so that repair's own can be told from synthesis'
foreach cell [get_cells *] {
  if {[is_buffer $cell]} {
    puts $out [join [list cell [get_full_name $cell] [get_property $cell ref_name]] "\t"]
  }
}

# Registers
foreach cell [all_registers -cells] {
  set name [get_full_name $cell]
  foreach pin [get_pins -of_objects $cell -filter "direction==output"] {
    if {[get_nets -quiet -of_objects $pin] eq ""} {
      continue
    }
    set sinks [walk $name $pin {} $out]
    puts $out [join [list register $name [get_property $cell ref_name] [get_property $pin lib_pin_name] $sinks \
      [slack_of $pin]] "\t"]
  }
}
close $out
