# Scan chains, stitched by location

set block [ord::get_db_block]

# A first global placement gives the flops their places
set unplaced 0
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "NONE" || [$inst getPlacementStatus] eq "UNPLACED"} { incr unplaced }
}
if {$unplaced > 0} {
  global_placement -density [place_density_with_lb_addon]
}

# Clock port that drives a clock pin, through buffers, inverters and clock gates
proc clock_root {net} {
  if {[info exists ::scan_clock_root([$net getName])]} { return $::scan_clock_root([$net getName]) }
  set root ""
  foreach bterm [$net getBTerms] { set root [$bterm getName] }
  if {$root eq ""} {
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set driver [$iterm getInst]
      foreach pin {CLK A} {
        set input [$driver findITerm $pin]
        if {$input ne "NULL" && [$input getNet] ne "NULL"} { set root [clock_root [$input getNet]]; break }
      }
    }
  }
  set ::scan_clock_root([$net getName]) $root
  return $root
}

proc is_scan_flop {inst} { string match SDFH* [[$inst getMaster] getName] }
proc is_flop {inst} { regexp {^(DFF|SDF)} [[$inst getMaster] getName] }

# Scan flops by domain
array unset ::scan_domain
foreach inst [$block getInsts] {
  if {![is_scan_flop $inst]} continue
  set ::scan_domain([$inst getName]) [clock_root [[$inst findITerm CLK] getNet]]
}

# Synchronizer pairs: a flop whose data comes, through at most two gates, from a flop of the other
# domain, and the one flop that its output loads through at most two gates. The gates are the
# synchronous reset and the inverter that synthesis puts behind each QN. A data register that is
# taken for a first stage by this rule only keeps its reader beside it in the chain, which is harmless.
proc is_logic {inst} {
  set master [$inst getMaster]
  expr {![$master isBlock] && ![is_flop $inst] && ![string match TAP* [$master getName]]}
}

proc flops_behind {net depth} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set driver [$iterm getInst]
    if {[is_flop $driver]} {
      lappend found $driver
    } elseif {$depth > 0 && [is_logic $driver]} {
      foreach input [$driver getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          lappend found {*}[flops_behind [$input getNet] [expr {$depth - 1}]]
        }
      }
    }
  }
  return $found
}

# Readers of a net through at most depth gates: flops by their D pin, anything else as "other"
proc readers_ahead {net depth} {
  set found {}
  if {[llength [$net getBTerms]]} { lappend found other }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set load [$iterm getInst]
    if {[is_flop $load] && [[$iterm getMTerm] getName] eq "D"} {
      lappend found $load
    } elseif {$depth > 0 && [is_logic $load]} {
      foreach output [$load getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[readers_ahead [$output getNet] [expr {$depth - 1}]]
        }
      }
    } else {
      lappend found other
    }
  }
  return [lsort -unique $found]
}

array unset ::scan_follower
set pairs 0
foreach inst [$block getInsts] {
  if {![is_scan_flop $inst]} continue
  set domain $::scan_domain([$inst getName])
  set crossing 0
  foreach source [flops_behind [[$inst findITerm D] getNet] 2] {
    if {[clock_root [[$source findITerm CLK] getNet]] ne $domain} { set crossing 1 }
  }
  if {!$crossing} continue
  set readers [readers_ahead [[$inst findITerm QN] getNet] 2]
  if {[llength $readers] == 1 && $readers ne "other" && [is_scan_flop $readers]} {
    set ::scan_follower([$inst getName]) $readers
    puts "scan_stitch: [$inst getName] is followed by [$readers getName]"
    incr pairs
  }
}
set second_stages {}
foreach {first second} [array get ::scan_follower] { lappend second_stages [$second getName] }

# Units to order: single flops, and synchronizer pairs at the place of their first stage
proc units_of {domain second_stages} {
  set units {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![is_scan_flop $inst] || $::scan_domain([$inst getName]) ne $domain} continue
    if {[$inst getName] in $second_stages} continue
    lassign [$inst getLocation] x y
    set members [list $inst]
    if {[info exists ::scan_follower([$inst getName])]} { lappend members $::scan_follower([$inst getName]) }
    lappend units [list $x $y $members]
  }
  return $units
}

# One chain through a set of units: north along the west half, south along the east half, so that
# both ends lie near the scan pins on the south edge
proc u_path {units} {
  set by_x [lsort -integer -index 0 $units]
  set half [expr {[llength $by_x] / 2}]
  set west [lsort -integer -index 1 [lrange $by_x 0 [expr {$half - 1}]]]
  set east [lsort -integer -decreasing -index 1 [lrange $by_x $half end]]
  set flops {}
  foreach unit [concat $west $east] { lappend flops {*}[lindex $unit 2] }
  return $flops
}

# Chains 0 to 10 take one vertical strip of the clk_core flops each, chain 11 all the clk_cfg flops
set chains {}
set core_units [lsort -integer -index 0 [units_of clk_core $second_stages]]
set strips $::env(SCAN_CHAINS_CORE)
set count [llength $core_units]
for {set strip 0} {$strip < $strips} {incr strip} {
  set first [expr {$strip * $count / $strips}]
  set last [expr {($strip + 1) * $count / $strips - 1}]
  lappend chains [u_path [lrange $core_units $first $last]]
}
lappend chains [u_path [units_of clk_cfg $second_stages]]

# Connect: scan_in[k], SI to QN along the chain, QN of the last flop to scan_out[k].
# SDFH has only QN, so the data inverts at every flop of a chain.
proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# Remove cells that only drove a net that lost its last reader
proc remove_dead_driver {net} {
  if {[llength [$net getBTerms]] > 0} return
  set driver ""
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} return
    set driver [$iterm getInst]
  }
  if {$driver eq ""} { odb::dbNet_destroy $net; return }
  set inputs {}
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend inputs [$iterm getNet] }
  }
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
  foreach input $inputs { remove_dead_driver $input }
}

set index 0
foreach flops $chains {
  set source [port_net "scan_in\[$index\]"]
  foreach flop $flops {
    [$flop findITerm SI] connect $source
    set source [[$flop findITerm QN] getNet]
    if {$source eq "NULL"} {
      set source [odb::dbNet_create $block "scan_q_[$flop getName]"]
      [$flop findITerm QN] connect $source
    }
  }
  set out [$block findBTerm "scan_out\[$index\]"]
  set old [$out getNet]
  $out connect $source
  if {$old ne "NULL"} { remove_dead_driver $old }

  set last [[lindex $flops end] getName]
  if {[info exists ::scan_follower($last)]} { error "scan_stitch: chain $index ends on synchronizer stage $last" }
  incr index
}

# Balance
set core_lengths {}
foreach flops [lrange $chains 0 end-1] { lappend core_lengths [llength $flops] }
set shortest [tcl::mathfunc::min {*}$core_lengths]
set longest [tcl::mathfunc::max {*}$core_lengths]
puts "scan_stitch: $pairs synchronizer pairs kept together"
puts "scan_stitch: core chains $core_lengths, cfg chain [llength [lindex $chains end]]"
if {$longest > 1.1 * $shortest} { error "scan_stitch: core chains differ by more than 10 %" }
