# Memory clocks, constraints on the built tree, and repair

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Nets of the register tree below a clock net, through buffers and inverters, that drive flop clock pins
# upright. Clock gates end the walk, since their branches run on other enables.
proc register_leaves {net inverted} {
  set leaves {}
  set drives_flops 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV)} $master]} {
      set flip [string match INV* $master]
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend leaves {*}[register_leaves [$output getNet] [expr {$inverted ^ $flip}]]
        }
      }
    } elseif {[regexp {^(SDF|DFF)} $master] && [[$iterm getMTerm] getName] eq "CLK"} {
      set drives_flops 1
    }
  }
  if {$drives_flops && !$inverted} { lappend leaves $net }
  return $leaves
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return ""
}

proc input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { return [$iterm getNet] }
  }
  return ""
}

# Memory clock pins onto the register tree
# Each macro gets a leaf buffer of its own, beside the leaf buffer of its clock that stands nearest to
# its pins and fed from the same net, so the macro is clocked with the registers around it. A macro
# clock pin loads 25 fF, and two of them on a register leaf slowed its edges past the kit's slew limit.
set macro_pins [dict create]
foreach entry $::memory_clock_pins {
  lassign $entry iterm root_name
  dict lappend macro_pins [[$iterm getInst] getName] $iterm
  dict set macro_roots [[$iterm getInst] getName] $root_name
}
set index 0
dict for {macro_name iterms} $macro_pins {
  set macro [$block findInst $macro_name]
  lassign [[lindex $iterms 0] getAvgXY] found pin_x pin_y
  set best ""
  set best_distance 0
  foreach leaf [register_leaves [$block findNet [dict get $macro_roots $macro_name]] 0] {
    set driver [driver_of $leaf]
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} continue
    lassign [$driver getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $driver
      set best_distance $distance
    }
  }
  if {$best eq ""} { error "cts_repair: no register leaf for $macro_name" }

  set feed [input_net $best]
  set pins {}
  foreach iterm $iterms {
    $iterm connect $feed
    lappend pins [get_pins $macro_name/[[$iterm getMTerm] getName]]
  }

  # The buffer goes just outside the halo of the macro's pin edge, and detailed placement legalizes it.
  set step [expr {$::env(MACRO_HALO_UM) + 0.5}]
  if {[$macro getOrient] eq "MY"} { set x [expr {$pin_x / double($dbu) + $step}] } else { set x [expr {$pin_x / double($dbu) - $step}] }
  insert_buffer -buffer_cell [[$best getMaster] getName] -load_pins $pins -location [list $x [expr {$pin_y / double($dbu)}]] \
    -buffer_name clkbuf_macro_$index -net_name clknet_macro_$index
  puts [format "cts_repair: %s on its own %s, fed from %s, beside %s %.1f um away" $macro_name \
    [[$best getMaster] getName] [$feed getName] [$best getName] [expr {double($best_distance) / $dbu}]]
  incr index
}

# Constraints against the built tree
# The port budgets count from the registers' mean clock arrival, which the SDC can take only now.
set ::clock_tree_built 1
source $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
puts "cts_repair: before repair"
report_tns
report_wns
report_worst_slack -min

# Setup and hold repair at both corners
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

puts "cts_repair: after repair"
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_clock_skew
