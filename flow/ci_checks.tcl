# Checks on the placed design, one mode at a time

read_db $::env(CI_ODB)
set block [ord::get_db_block]
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
foreach vt {LVT RVT SLVT} {
  foreach group {SEQ INVBUF SIMPLE AO OA} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
  }
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeregfile_64x64} {
  read_liberty $lib_dir/$macro.lib
}
set failures 0

# Constraints, read as written; a pattern that matches nothing is reported by the timer as 'not found'
puts "CHECK reading [file tail $::env(CI_SDC)]"
read_sdc $::env(CI_SDC)

# Unconstrained endpoints
with_output_to_variable setup { check_setup -verbose -unconstrained_endpoints }
if {[regexp {There are (\d+) unconstrained endpoints} $setup -> count]} {
  puts "FAIL [file tail $::env(CI_SDC)]: $count unconstrained endpoints"
  puts $setup
  incr failures
} else {
  puts "CHECK [file tail $::env(CI_SDC)]: no unconstrained endpoint"
}

# Macros: placed and fixed, inside the core, on the manufacturing grid, overlapping nothing
set core [$block getCoreArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  set problems {}
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { lappend problems "status [$inst getPlacementStatus]" }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend problems "outside the core"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} { lappend problems "off the manufacturing grid" }
  foreach other $macros {
    set next [$other getBBox]
    if {$other ne $inst && [$box xMin] < [$next xMax] && [$next xMin] < [$box xMax] && [$box yMin] < [$next yMax] && [$next yMin] < [$box yMax]} {
      lappend problems "overlaps [$other getName]"
    }
  }
  if {[llength $problems]} {
    puts "FAIL macro $name: [join $problems {, }]"
    incr failures
  }
}
puts "CHECK [llength $macros] macros checked"

# Supplies: every supply pin on its net, and each net's grid in one piece with the macros' pins.
# The cells are not yet legalized onto the rails here, so the grid is checked as at the floorplan.
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      if {$open_supplies < 10} { puts "FAIL supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net" }
      incr open_supplies
    }
  }
}
if {$open_supplies} { incr failures } else { puts "CHECK every supply pin is connected" }
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    puts "FAIL $net grid: $message"
    incr failures
  } else {
    puts "CHECK $net grid connected"
  }
}

if {[info exists ::env(CI_DEF)]} { write_def $::env(CI_DEF) }
if {$failures} {
  puts "FAIL $failures checks failed"
  exit 1
}
