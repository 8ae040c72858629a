# Timing ECO on the routed database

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

extract 5_4_eco_before
summary before
set short [short_endpoints]
puts "eco: [dict size $short] endpoints short of their margin (setup 0 ps, hold $hold_margin ps)"

# Nothing short: the routed database goes on unchanged
if {[dict size $short] == 0} {
  puts $report "no endpoint short of its margin, database unchanged"
  close $report
  exec cp $::env(RESULTS_DIR)/5_3_fillcell.odb $::env(RESULTS_DIR)/5_4_eco.odb
  exit
}

# Cells as routed
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Repair at both corners
# The fillers come out first so that new buffers find room, and go back after. Hold repair pads only the
# ends that miss its margin, since by default it also pads passing ends and took thousands of buffers
# for a handful of endpoints. Cells that the repair leaves alone are locked while the new and resized
# ones are legalized, so the routed cells stay put.
remove_fillers
global_route -start_incremental
if {[llength [dict filter $short key {max *}]]} {
  repair_timing -setup -setup_margin 0 -skip_cell_moves -verbose
}
if {[llength [dict filter $short key {min *}]]} {
  repair_timing -hold -hold_margin $hold_margin -hold_missed_only -skip_cell_moves -verbose
}

set locked {}
foreach inst [$block getInsts] {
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

# Wires of every net on a new, resized or moved cell are taken up and routed again
set touched_cells 0
set touched_list {}
set touched_nets [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    continue
  }
  incr touched_cells
  lappend touched_list [format "%-8s %-60s %s" [expr {[dict exists $before $name] ? "changed" : "new"}] $name [[$inst getMaster] getName]]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched_nets [$net getName] $net
    }
  }
}
dict for {name net} $touched_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: $touched_cells cells new, resized or moved, [dict size $touched_nets] nets to route again"
puts $report "$touched_cells cells new, resized or moved, [dict size $touched_nets] nets routed again"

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

# Timing after, on parasitics extracted again
extract 5_4_eco_after
summary after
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
