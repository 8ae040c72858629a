# Metal-only change of register reset values on the routed layout, made with its spare gates

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_start.odb 6_0_start.sdc
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report [open $::env(REPORTS_DIR)/6_0_reset_eco.rpt w]

proc note {line} {
  puts "eco: $line"
  puts $::report $line
}

proc um {value} {
  return [expr {$value / double($::dbu)}]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc load_count {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { incr count }
  }
  return $count
}

# Changed registers
# The table gives each register's instance name in the layout, with its reset value there and in the
# changed design.
set layout_names [dict create]
foreach inst [$block getInsts] {
  dict set layout_names [string map {\\ {}} [$inst getName]] $inst
}
set registers {}
foreach line [split [read [open $::env(ECO_REGISTERS)]] \n] {
  if {[string match #* $line] || [string trim $line] eq ""} continue
  lassign $line name old new
  if {![dict exists $layout_names $name]} { error "eco: no register $name in the layout" }
  lappend registers [list [dict get $layout_names $name] $name $old $new]
}
note "[llength $registers] registers change their reset value"

# Slack of each changed register's D pin in functional mode, setup at the slow corner and hold at the
# fast one, on parasitics extracted from the routing
proc extract {name} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(RESULTS_DIR)/$name.spef
  write_spef $spef
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}

proc d_slack {inst delay corner} {
  set pin [sta::db_to_sta_pin [$inst findITerm D]]
  set paths [find_timing_paths -to $pin -path_delay $delay -corner $corner -group_path_count 1]
  if {![llength $paths]} { error "eco: no $delay path to [$inst getName]/D" }
  return [get_property [lindex $paths 0] slack]
}

proc functional_mode {} {
  set_case_analysis 0 [get_ports test_mode]
  set_case_analysis 0 [get_ports scan_en]
}

extract 6_0_before
functional_mode
set before [dict create]
foreach register $registers {
  set inst [lindex $register 0]
  dict set before [$inst getName] [list [d_slack $inst max slow] [d_slack $inst min slow] [d_slack $inst min fast]]
}

# Reset nets of each domain, by their function
# A net carries a domain's reset when, under case analysis, it follows the reset in every state of
# the second synchronizer stage, the test bypass and the reset pin: rst = stage2 | (test_mode & !pin).
# Each state below sets test_mode, the second stage's QN and the pin (x: left free), and gives rst.
# scan_en stays free, so a net that follows rst only in functional mode is not taken.
set states {
  {0 0 x 1}
  {0 1 x 0}
  {1 1 0 1}
  {1 1 1 0}
  {1 0 x 1}
}
set outputs [get_pins -hierarchical -filter "direction == output" *]
unset_case_analysis [get_ports scan_en]
set domains [dict create core {u_core_reset rst_core_n} cfg {u_cfg_reset rst_cfg_n}]
set reset_nets [dict create]
set reset_held [dict create]
dict for {domain entry} $domains {
  lassign $entry synchronizer pin_name
  set stage [get_pins -quiet "$synchronizer.stage2*/QN"]
  if {[llength $stage] != 1} { error "eco: no single second stage in $synchronizer" }
  set rst_values {}
  foreach state $states {
    lassign $state test_mode stage_qn pin rst
    lappend rst_values $rst
  }
  set values [dict create]
  set d_values [dict create]
  foreach state $states {
    lassign $state test_mode stage_qn pin rst
    foreach object [list [get_ports test_mode] $stage [get_ports $pin_name]] { unset_case_analysis $object }
    set_case_analysis $test_mode [get_ports test_mode]
    set_case_analysis $stage_qn $stage
    if {$pin ne "x"} { set_case_analysis $pin [get_ports $pin_name] }
    foreach output $outputs {
      dict lappend values $output [sta::pin_sim_logic_value $output]
    }
    foreach register $registers {
      set inst [lindex $register 0]
      dict lappend d_values [$inst getName] [sta::pin_sim_logic_value [sta::db_to_sta_pin [$inst findITerm D]]]
    }
  }
  foreach object [list [get_ports test_mode] $stage [get_ports $pin_name]] { unset_case_analysis $object }

  # Copies of rst in its own polarity, on ordinary cells
  set copies {}
  dict for {output value} $values {
    if {$value ne $rst_values} continue
    set iterm [sta::sta_to_db_pin $output]
    if {$iterm eq "NULL" || [string match spare_* [[$iterm getInst] getName]]} continue
    lappend copies [$iterm getNet]
  }
  if {![llength $copies]} { error "eco: no copy of the $domain reset" }
  dict set reset_nets $domain $copies
  note "$domain reset: [llength $copies] nets carry rst"

  # A register belongs to the domain whose reset holds its old D at the old reset value
  foreach register $registers {
    lassign $register inst name old new
    set held {}
    foreach value [dict get $d_values [$inst getName]] rst $rst_values {
      lappend held [expr {$rst ? $value eq $old : 1}]
    }
    if {[lsearch $held 0] < 0} { dict lappend reset_held [$inst getName] $domain }
  }
}
functional_mode

# Spare gates
# The new D of a register whose reset value flips is its old D XOR rst: during reset the old D holds
# the old value, so the XOR gives the new one, and out of reset it passes the old D unchanged. A
# register whose reset goes from 0 to 1 can also take an AO22 whose two tied-high inputs stay tied,
# which gives rst | old D. Spares are free while every input is on their cluster's tie nets and the
# output is open.
proc free_spare {inst} {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    set net [$iterm getNet]
    if {[$iterm isOutputSignal]} {
      if {$net ne "NULL"} { return 0 }
    } elseif {$net eq "NULL" || ![regexp {^spare_.*_(low|high)$} [$net getName]]} {
      return 0
    }
  }
  return 1
}

set spares {}
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]]} continue
  set master [[$inst getMaster] getName]
  if {[string match XOR2x1_* $master]} {
    set kind xor2
  } elseif {[string match AO22x1_* $master]} {
    set kind ao22
  } else {
    continue
  }
  if {[free_spare $inst]} { lappend spares [list $inst $kind] }
}
note "[llength $spares] free XOR2 and AO22 spares"

set pairs {}
foreach register $registers {
  lassign $register inst name old new
  foreach spare $spares {
    lassign $spare spare_inst kind
    if {$kind eq "ao22" && !($old == 0 && $new == 1)} continue
    lappend pairs [list [distance [centre $inst] [centre $spare_inst]] [$inst getName] $spare_inst $kind]
  }
}

# Nearest pairs first
set chosen [dict create]
set used [dict create]
foreach pair [lsort -integer -index 0 $pairs] {
  lassign $pair gap inst_name spare_inst kind
  if {[dict exists $chosen $inst_name] || [dict exists $used [$spare_inst getName]]} continue
  dict set chosen $inst_name [list $spare_inst $kind $gap]
  dict set used [$spare_inst getName] 1
}

# Nets routed above the change's top layer
# Every net that the change touches is routed again from scratch, so a net with wires above that layer
# is left alone, which keeps those masks as they are.
set top_layer $::env(ECO_TOP_LAYER)
set held [dict create]
foreach line [split [read [open $::env(ECO_HELD_NETS)]] \n] {
  if {![string match #* $line] && $line ne ""} { dict set held $line 1 }
}
note "[dict size $held] nets have wires above $top_layer and are held"

# Nearest copy of the register's reset to the spare, among nets that stay within the fanout limit
set fanout_limit 24
proc nearest_copy {nets point} {
  set best {}
  foreach net $nets {
    if {[load_count $net] >= $::fanout_limit || [dict exists $::held [$net getName]]} continue
    foreach iterm [$net getITerms] {
      set gap [distance [centre [$iterm getInst]] $point]
      if {![llength $best] || $gap < [lindex $best 1]} { set best [list $net $gap] }
    }
  }
  return $best
}

# Each register's domain, spare and reset copy
set plan {}
foreach register $registers {
  lassign $register inst name old new
  set inst_name [$inst getName]
  if {![dict exists $reset_held $inst_name] || [llength [dict get $reset_held $inst_name]] != 1} {
    error "eco: $name: the old D is not held at $old by exactly one domain's reset"
  }
  set domain [dict get $reset_held $inst_name]
  if {![dict exists $chosen $inst_name]} { error "eco: no free spare for $name" }
  lassign [dict get $chosen $inst_name] spare kind gap
  lassign [nearest_copy [dict get $reset_nets $domain] [centre $spare]] rst_net rst_gap
  if {$rst_net eq ""} { error "eco: no copy of the $domain reset with room for one more load" }
  lappend plan [list $register $domain $spare $kind $gap $rst_net $rst_gap]
}

# A copy that would take more than two new loads drives them through a spare buffer at their centre
# instead, since the nearest copies can be weak: the cfg domain's only free one is an INVx1.
set spare_buffers {}
foreach inst [$block getInsts] {
  if {[string match spare_*_buf_* [$inst getName]] && [free_spare $inst]} { lappend spare_buffers $inst }
}
set groups [dict create]
foreach entry $plan {
  dict lappend groups [[lindex $entry 5] getName] $entry
}
set buffered [dict create]
dict for {rst_name entries} $groups {
  if {[llength $entries] <= 2} continue
  set x 0
  set y 0
  foreach entry $entries {
    lassign [centre [lindex $entry 2]] spare_x spare_y
    incr x $spare_x
    incr y $spare_y
  }
  set point [list [expr {$x / [llength $entries]}] [expr {$y / [llength $entries]}]]
  set best {}
  foreach inst $spare_buffers {
    if {[dict exists $used [$inst getName]]} continue
    set gap [distance [centre $inst] $point]
    if {![llength $best] || $gap < [lindex $best 1]} { set best [list $inst $gap] }
  }
  if {![llength $best]} { error "eco: no free spare buffer for the loads of $rst_name" }
  dict set used [[lindex $best 0] getName] 1
  dict set buffered $rst_name [lindex $best 0]
}

# Reset copies as they stand: loads, worst slew at their pins (SS) and worst setup through their driver
proc net_figures {net} {
  set driver {}
  set slew 0
  foreach iterm [$net getITerms] {
    set pin [sta::db_to_sta_pin $iterm]
    set slew [expr {max($slew, [get_property $pin slew_max])}]
    if {[$iterm isOutputSignal]} { set driver $pin }
  }
  set paths [find_timing_paths -through $driver -path_delay max -corner slow -group_path_count 1]
  if {![llength $paths]} { error "eco: no path through the driver of [$net getName]" }
  return [list [load_count $net] $slew [get_property [lindex $paths 0] slack]]
}
set reset_before [dict create]
foreach entry $plan {
  set net [lindex $entry 5]
  dict set reset_before [$net getName] [net_figures $net]
}

# Edits
# The routers keep the new routes between the lowest routing layer and the change's top layer.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$top_layer
global_route -start_incremental
set touched [dict create]
set table {}

proc reconnect {inst pin net} {
  set iterm [$inst findITerm $pin]
  set tie [$iterm getNet]
  if {$tie ne "NULL"} {
    $tie setDoNotTouch 0
    $iterm disconnect
    $tie setDoNotTouch 1
    dict set ::touched [$tie getName] $tie
  }
  $iterm connect $net
  dict set ::touched [$net getName] $net
}

# Spare buffers on the reset copies
set reset_used [dict create]
dict for {rst_name buffer} $buffered {
  set rst_net [$block findNet $rst_name]
  set local [odb::dbNet_create $block eco1_[string map {. _} $rst_name]_buffered]
  $local setSigType SIGNAL
  $buffer setDoNotTouch 0
  reconnect $buffer A $rst_net
  [$buffer findITerm Y] connect $local
  dict set touched [$local getName] $local
  $buffer setDoNotTouch 1
  dict set reset_used $rst_name [list $rst_net $buffer $local]
}

foreach entry $plan {
  lassign $entry register domain spare kind gap rst_net rst_gap
  lassign $register inst name old new
  set d_pin [$inst findITerm D]
  set old_d [$d_pin getNet]
  if {[dict exists $held [$old_d getName]]} { error "eco: $name: its D net [$old_d getName] has wires above $top_layer" }
  set rst_name [$rst_net getName]
  set via ""
  if {[dict exists $buffered $rst_name]} {
    lassign [dict get $reset_used $rst_name] copy buffer local
    set rst_net $local
    set via [$buffer getName]
  } else {
    dict set reset_used $rst_name [list $rst_net {} {}]
  }

  set new_d [odb::dbNet_create $block eco1_[string map {. _ [ _ ] _ $ _} $name]]
  $new_d setSigType SIGNAL
  $spare setDoNotTouch 0
  if {$kind eq "xor2"} {
    reconnect $spare A $old_d
    reconnect $spare B $rst_net
  } else {
    reconnect $spare A1 $rst_net
    reconnect $spare B1 $old_d
  }
  [$spare findITerm Y] connect $new_d
  $d_pin disconnect
  $d_pin connect $new_d
  $spare setDoNotTouch 1
  dict set touched [$new_d getName] $new_d

  lappend table [list $name $old $new $domain [$spare getName] $kind [um $gap] $rst_name [um $rst_gap] $via]
}

# Every touched net is routed again from scratch
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
note "[dict size $touched] nets routed again: [lsort [dict keys $touched]]"
set listing [open $::env(REPORTS_DIR)/6_0_reset_eco_nets.txt w]
puts $listing [join [lsort [dict keys $touched]] \n]
close $listing
global_route -end_incremental

set route_args [list -output_drc $::env(REPORTS_DIR)/6_0_reset_eco_drc.rpt -verbose 1]
if {[info exists ::env(OR_SEED)]} { lappend route_args -or_seed $::env(OR_SEED) }
detailed_route {*}$route_args
if {![design_is_routed]} { error "eco: nets left unrouted" }

# The change may add no cell, so an antenna fault can't be repaired with a diode and stops it
set antenna_nets [check_antennas]
note "antenna check: $antenna_nets nets in violation"
if {$antenna_nets != 0} { error "eco: antenna violations on the new routes" }

# Timing after, on parasitics extracted again
extract 6_0_after
functional_mode
note ""
note "Registers: D pin slack in ps, functional mode, before and after"
note [format "%-42s %-5s %-4s %-20s %-5s %6s %-24s %6s %15s %15s %15s" register reset dom spare kind um \
  "reset net (buffer)" um "setup SS" "hold SS" "hold FF"]
foreach row $table register $registers {
  lassign $row name old new domain spare kind gap rst_name rst_gap via
  set inst [lindex $register 0]
  lassign [dict get $before [$inst getName]] setup_before hold_ss_before hold_ff_before
  set reset_label [expr {$via eq "" ? $rst_name : "$rst_name ($via)"}]
  note [format "%-42s %2s>%-2s %-4s %-20s %-5s %6.2f %-24s %6.2f %7.1f %7.1f %7.1f %7.1f %7.1f %7.1f" $name $old $new \
    $domain [string map {spare_ {}} $spare] $kind $gap $reset_label $rst_gap $setup_before [d_slack $inst max slow] \
    $hold_ss_before [d_slack $inst min slow] $hold_ff_before [d_slack $inst min fast]]
}
note ""
note "Reset copies: loads, worst slew at their pins (SS, ps) and worst setup through their driver (SS, ps)"
note [format "%-34s %-30s %9s %17s %17s" net driver loads slew setup]
dict for {rst_name entry} $reset_used {
  lassign $entry net buffer local
  lassign [dict get $reset_before $rst_name] loads_before slew_before setup_before
  lassign [net_figures $net] loads slew setup
  set driver {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver [[[$iterm getInst] getMaster] getName] }
  }
  note [format "%-34s %-30s %3d > %3d %7.1f > %7.1f %7.1f > %7.1f" $rst_name $driver $loads_before $loads \
    $slew_before $slew $setup_before $setup]
  if {$local ne ""} {
    lassign [net_figures $local] loads slew setup
    note [format "%-34s %-30s %3s > %3d %7s > %7.1f %7s > %7.1f" [$local getName] [[$buffer getMaster] getName] - $loads \
      - $slew - $setup]
  }
}
close $report

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(RESULTS_DIR)/6_0_start.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
