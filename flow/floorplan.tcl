# Fixed core outline, with the starting utilization of the netlist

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

# Fixed outline
# The core was sized once, from the frozen netlist, for 54 % utilization at 1.4 to 1 (doc/flow.rst), and
# stays fixed so that a later netlist change can't move the outline. The utilization it starts from is
# reported below.
set core_width $::env(CORE_WIDTH_UM)
set core_height $::env(CORE_HEIGHT_UM)

# The margin holds the pins on the west, south and east edges. The north edge has none, so the core
# reaches it (CORE_MARGIN_NORTH_UM 0) and the die keeps release 2.0's size.
set margin $::env(CORE_MARGIN_UM)
set die_width [expr {$core_width + 2 * $margin}]
set north_margin $::env(CORE_MARGIN_NORTH_UM)
set die_height [expr {$core_height + $margin + $north_margin}]
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
unset -nocomplain ::env(CORE_UTILIZATION)

utl::info FLW 901 [format "cells %.1f um2, macros %.1f um2, core %.3f x %.3f um, utilization %.1f %%" \
  $cell_area $macro_area $core_width $core_height \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
