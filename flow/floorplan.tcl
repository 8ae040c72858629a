# Core outline from the netlist's own area

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Measured area
# Each plain flop is counted at the size of its scan twin, since the swap after the floorplan grows it.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[regsub {^DFFHQN(x[0-9]+_ASAP7_75t_.*)$} $name {SDFH\1} twin]} {
    set master [$db findMaster $twin]
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Core size at the target utilization and aspect ratio
# Width is a whole number of 0.432 um steps (8 sites, 9 M5 tracks) and height of 2.16 um steps
# (8 rows, 45 M4 tracks), so that the core edges and the macros flush with them sit on sites,
# rows and tracks alike.
set core_area [expr {($cell_area + $macro_area) / ($::env(CORE_UTILIZATION_TARGET) / 100.0)}]
set width_step 0.432
set height_step 2.16
set core_width [expr {$width_step * round(sqrt($core_area * $::env(CORE_ASPECT_WIDE)) / $width_step)}]
set core_height [expr {$height_step * round($core_area / $core_width / $height_step)}]

set margin $::env(CORE_MARGIN_UM)
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
unset -nocomplain ::env(CORE_UTILIZATION)

utl::info FLW 901 [format "cells %.1f um2, macros %.1f um2, core %.3f x %.3f um, utilization %.1f %%" \
  $cell_area $macro_area $core_width $core_height \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
