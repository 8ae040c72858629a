# Utilization of the floorplan against the starting target
# Bad input: make check-util-bad, which takes every other cell out of a copy of the floorplan

set target $::env(UTIL_TARGET)
set tolerance $::env(UTIL_TOLERANCE)
set database $::env(UTIL_DB)

if {![file exists $database]} {
  puts "FAIL utilization: no database $database"
  exit 1
}
if {[catch {read_db $database} message]} {
  puts "FAIL utilization: $database: $message"
  exit 1
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Areas in um2
proc area {width height} {
  global dbu
  expr {double($width) * $height / $dbu / $dbu}
}

set core [$block getCoreArea]
set core_area [area [$core dx] [$core dy]]
set cell_area 0.0
set macro_area 0.0
set tap_area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set inst_area [area [$master getWidth] [$master getHeight]]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $inst_area}]
  } elseif {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    set tap_area [expr {$tap_area + $inst_area}]
  } else {
    set cell_area [expr {$cell_area + $inst_area}]
    incr cells
  }
}
if {$core_area <= 0 || $cells == 0} {
  puts "FAIL utilization: $database has no core area or no cells"
  exit 1
}

# Taps and other physical cells come after the start, so they are reported beside the figure
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
puts [format "  core %.1f um2, %d cells %.1f um2, macros %.1f um2, physical cells %.1f um2" \
  $core_area $cells $cell_area $macro_area $tap_area]
set verdict [expr {abs($utilization - $target) <= $tolerance ? "PASS" : "FAIL"}]

# A miss listed in signoff/pending stays open while the utilization is above the target and no higher
# than the figure in its row.
set listed ""
if {$verdict eq "FAIL" && [file exists signoff/pending]} {
  set pending [open signoff/pending]
  foreach line [split [read $pending] "\n"] {
    if {[lindex $line 0] eq "check-util" && ![regexp {([0-9]+(\.[0-9]+)?) %} $line -> listed]} {
      puts "FAIL utilization: the row check-util in signoff/pending gives no figure in %"
      exit 1
    }
  }
  close $pending
  if {$listed ne "" && $utilization > $target && $utilization <= $listed + 0.005} {
    set verdict OPEN
  }
}
puts [format "%s utilization: %.2f %% at the floorplan (start %g %%, within %g points)%s" \
  $verdict $utilization $target $tolerance [expr {$verdict eq "OPEN" ? ", listed in signoff/pending at $listed %" : ""}]]
exit [expr {$verdict eq "FAIL" ? 1 : 0}]
