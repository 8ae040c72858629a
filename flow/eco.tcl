# Slew and timing ECO on the routed database

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set hold_margin $::env(HOLD_SLACK_MARGIN)
set report_file $::env(REPORTS_DIR)/5_4_eco.rpt
set report [open $report_file w]

# Parasitics of the routed wires, read again for each corner as the sign-off timing does
proc extract {name} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(RESULTS_DIR)/$name.spef
  write_spef $spef
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}

# Endpoints short of their margin: setup below zero, hold below the hold margin
proc short_endpoints {} {
  set found [dict create]
  foreach {delay limit} [list max 0 min $::hold_margin] {
    foreach path [find_timing_paths -path_delay $delay -slack_max [expr {$limit - 1e-3}] \
                    -group_path_count 100000 -endpoint_path_count 1] {
      dict set found [list $delay [get_full_name [get_property $path endpoint]]] [get_property $path slack]
    }
  }
  return $found
}

proc endpoint_slack {delay pin_name} {
  set worst ""
  foreach path [find_timing_paths -path_delay $delay -to [get_pins -quiet $pin_name] -group_path_count 1] {
    set worst [get_property $path slack]
  }
  if {$worst eq ""} {
    foreach path [find_timing_paths -path_delay $delay -to [get_ports -quiet $pin_name] -group_path_count 1] {
      set worst [get_property $path slack]
    }
  }
  return $worst
}

proc summary {label} {
  set line [format "%s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, hold TNS %.1f ps" $label \
    [sta::format_time [sta::worst_slack_cmd max] 2] [sta::format_time [sta::total_negative_slack_cmd max] 2] \
    [sta::format_time [sta::worst_slack_cmd min] 2] [sta::format_time [sta::total_negative_slack_cmd min] 2]]
  puts "eco: $line"
  puts $::report $line
}

# Slew after routing
# Routing takes some nets round a macro, and their slew then passes limits that the placed estimate met:
# a data pin over its Liberty limit, or a register clock pin over the sign-off's 60 ps at TT. The flow
# loads no TT view; on this layout a clock pin's slew at SS is 1.15 to 1.32 times its slew at TT, so a
# clock pin over 65 ps at SS is taken as one at risk.
set clock_slew_limit 65.0
set data_slew_margin 5

proc register_clock_pins {} {
  set pins {}
  foreach inst [$::block getInsts] {
    if {![regexp {^(SDF|DFF|ICG)} [[$inst getMaster] getName]]} continue
    set iterm [$inst findITerm CLK]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      lappend pins [get_pins [$inst getName]/CLK]
    }
  }
  return $pins
}

# Register clock pins over the limit, with their slew in ps
proc slow_clock_pins {} {
  set found {}
  foreach pin [register_clock_pins] {
    # in the constraints' unit, ps
    set slew [get_property $pin slew_max]
    if {$slew > $::clock_slew_limit} {
      lappend found [list [get_full_name $pin] $slew]
    }
  }
  return $found
}

proc slew_summary {label} {
  set clock [slow_clock_pins]
  set line [format "%s: %d pins over their slew limit, %d register clock pins over %.0f ps at SS" $label \
    [sta::max_slew_violation_count] [llength $clock] $::clock_slew_limit]
  puts "eco: $line"
  puts $::report $line
  foreach entry $clock {
    puts $::report [format "  clock pin %-80s %6.1f ps" {*}$entry]
  }
  return [expr {[sta::max_slew_violation_count] + [llength $clock]}]
}

# Cells and the pins of each net, to find what an edit changed
proc snapshot {} {
  set cells [dict create]
  foreach inst [$::block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  set nets [dict create]
  foreach net [$::block getNets] {
    if {[$net isSpecial]} continue
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    dict set nets [$net getName] [lsort $pins]
  }
  return [list $cells $nets]
}

# Legalizes new and resized cells with the routed ones locked, takes up the wires of every net whose
# cells or pins changed, and routes them again.
proc route_changes {label snap} {
  lassign $snap before before_nets
  set locked {}
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  set touched_cells 0
  set touched_nets [dict create]
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
      continue
    }
    incr touched_cells
    lappend ::touched_list [format "%-6s %-8s %-60s %s" $label [expr {[dict exists $before $name] ? "changed" : "new"}] \
      $name [[$inst getMaster] getName]]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched_nets [$net getName] $net
      }
    }
  }
  foreach net [$::block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {[dict exists $touched_nets $name]} continue
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    if {![dict exists $before_nets $name] || [dict get $before_nets $name] ne [lsort $pins]} {
      dict set touched_nets $name $net
    }
  }
  dict for {name net} $touched_nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "eco: $label: $touched_cells cells new, resized or moved, [dict size $touched_nets] nets to route again"
  puts $::report "$label: $touched_cells cells new, resized or moved, [dict size $touched_nets] nets routed again"

  global_route -end_incremental
  global_connect

  set route_args [list -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1]
  if {[info exists ::env(OR_SEED)]} { lappend route_args -or_seed $::env(OR_SEED) }
  detailed_route {*}$route_args
  if {[check_antennas]} {
    repair_antennas
    detailed_route {*}$route_args
  }
  if {![design_is_routed]} {
    error "eco: nets left unrouted"
  }

  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement
}

# Splits register clock leaves whose far pins are slow. Those pins go to a new buffer of the leaf's own
# cell, at their centre and fed from the net that feeds the leaf buffer, so they keep the tree's depth.
proc split_clock_leaves {} {
  set by_net [dict create]
  foreach entry [slow_clock_pins] {
    set pin_name [lindex $entry 0]
    set iterm [$::block findITerm $pin_name]
    if {$iterm eq "NULL"} { error "eco: no pin $pin_name" }
    dict lappend by_net [[$iterm getNet] getName] $iterm
  }
  set index 0
  dict for {net_name iterms} $by_net {
    set net [$::block findNet $net_name]
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      error "eco: clock net $net_name has no buffer to split"
    }
    set feed ""
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { set feed [$iterm getNet] }
    }
    set sum_x 0
    set sum_y 0
    set pins {}
    foreach iterm $iterms {
      lassign [$iterm getAvgXY] found x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      $iterm disconnect
      $iterm connect $feed
      lappend pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
    set dbu [$::block getDbUnitsPerMicron]
    set x [expr {$sum_x / double([llength $iterms]) / $dbu}]
    set y [expr {$sum_y / double([llength $iterms]) / $dbu}]
    set master [[$driver getMaster] getName]
    # insert_buffer appends a number to the names that it is given, so the buffer is found by what it
    # returns.
    set buffer [$::block findInst [get_full_name [insert_buffer -buffer_cell $master -load_pins $pins \
      -location [list $x $y] -buffer_name clkbuf_eco_$index -net_name clknet_eco_$index]]]
    if {$buffer eq "NULL"} { error "eco: no buffer inserted for $net_name" }
    foreach iterm [$buffer getITerms] {
      if {[$iterm isOutputSignal]} { [$iterm getNet] setSigType CLOCK }
    }
    set line [format "split: %d pins of %s onto %s (%s) at %.2f %.2f um, fed from %s" \
      [llength $iterms] $net_name [$buffer getName] $master $x $y [$feed getName]]
    puts "eco: $line"
    puts $::report $line
    incr index
  }
}

set touched_list {}
extract 5_4_eco_before
summary before

# Round 1: slew
if {[slew_summary "slew before"]} {
  set snap [snapshot]
  remove_fillers
  global_route -start_incremental
  split_clock_leaves
  repair_design -slew_margin $data_slew_margin -verbose
  route_changes slew $snap
  extract 5_4_eco_slew
  summary "after slew"
  slew_summary "slew after slew"
}

# Round 2: timing
set short [short_endpoints]
puts "eco: [dict size $short] endpoints short of their margin (setup 0 ps, hold $hold_margin ps)"
if {[dict size $short]} {
  # The fillers come out first so that new buffers find room, and go back after. Hold repair pads only
  # the ends that miss its margin, since by default it also pads passing ends and took thousands of
  # buffers for a handful of endpoints. Cells that the repair leaves alone are locked while the new and
  # resized ones are legalized, so the routed cells stay put.
  set snap [snapshot]
  remove_fillers
  global_route -start_incremental
  if {[llength [dict filter $short key {max *}]]} {
    repair_timing -setup -setup_margin 0 -skip_cell_moves -verbose
  }
  if {[llength [dict filter $short key {min *}]]} {
    repair_timing -hold -hold_margin $hold_margin -hold_missed_only -skip_cell_moves -verbose
  }
  route_changes timing $snap
} else {
  puts $report "timing: no endpoint short of its margin"
}

# Timing and slew after, on parasitics extracted again
extract 5_4_eco_after
summary after
set left [slew_summary "slew after"]
puts $report ""
puts $report [format "%-5s %-72s %10s %10s" check endpoint before after]
dict for {key slack} $short {
  lassign $key delay pin_name
  set after [endpoint_slack $delay $pin_name]
  if {$after eq ""} { set after "n/a" } else { set after [format %.1f $after] }
  puts $report [format "%-5s %-72s %10.1f %10s" [expr {$delay eq "max" ? "setup" : "hold"}] $pin_name $slack $after]
}
puts $report ""
puts $report "Cells"
foreach line $touched_list {
  puts $report $line
}
close $report
puts "eco: endpoints in $report_file"
orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
# A pin still over its limit stops the flow here; the database stays for a look.
if {$left} {
  error "eco: $left pins still over their slew limit, listed in $report_file"
}
