# Macro placement by data flow

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set channel 20.0
set halo $::env(MACRO_HALO_UM)

# The one instance of a master whose name fits a pattern; with LANES = 1 the second lane has none
proc find_macro {master_name pattern {optional 0}} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {$optional && [llength $found] == 0} { return "" }
  if {[llength $found] != 1} { error "macro_place: [llength $found] instances of $master_name match $pattern" }
  return [lindex $found 0]
}

proc macro_size {inst} {
  set master [$inst getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]
}

# Lower-left corner on the site grid in x and on the M4 track pitch in y, so that the pins land on
# tracks. Each coordinate is rounded towards the inside of the core.
proc place_at {inst x y orient} {
  set core [[ord::get_db_block] getCoreArea]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [macro_size $inst] width height
  set x [expr {0.054 * ceil($x / 0.054 - 1e-6)}]
  if {round(($x + $width) * $dbu) > [$core xMax]} { set x [expr {$x - 0.054}] }
  set y [expr {0.048 * ceil($y / 0.048 - 1e-6)}]
  if {round(($y + $height) * $dbu) > [$core yMax]} { set y [expr {$y - 0.048}] }
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
}

set coef_lane0 [find_macro fakeregfile_64x64 *u_coef_lane0*]
set coef_lane1 [find_macro fakeregfile_64x64 *u_coef_lane1* 1]
set capture_bank0 [find_macro fakeram_256x128 *u_capture_bank0*]
set capture_bank1 [find_macro fakeram_256x128 *u_capture_bank1*]
set p_bank0 [find_macro fakeram_256x64 *u_p_bank0*]
set p_bank1 [find_macro fakeram_256x64 *u_p_bank1*]
set p_bank2 [find_macro fakeram_256x64 *u_p_bank2*]
set p_bank3 [find_macro fakeram_256x64 *u_p_bank3*]

# Lane coefficients, north-west and south-west corners
# Mirrored (MY) so that the pins, on the macro's left edge in R0, face east into the lane.
lassign [macro_size $coef_lane0] coef_width coef_height
place_at $coef_lane0 $core_left [expr {$core_top - $coef_height}] MY
if {$coef_lane1 ne ""} { place_at $coef_lane1 $core_left $core_bottom MY }

# P banks, north-east
# The east column keeps R0, pins west, and the west column is mirrored, pins east. Banks 0 and 1 form
# the north row, so each row holds one bank pair of the {0,1} and {2,3} access pattern. The south row
# stands one halo lower, because the lowest pin of a north bank lies 48 nm above its bottom edge and
# the router cannot reach it past the top edge of an abutting bank.
lassign [macro_size $p_bank0] p_width p_height
set p_east [expr {$core_right - $p_width}]
set p_west [expr {$p_east - $channel - $p_width}]
set p_south [expr {$core_top - 2 * $p_height - $halo}]
place_at $p_bank0 $p_west [expr {$core_top - $p_height}] MY
place_at $p_bank1 $p_east [expr {$core_top - $p_height}] R0
place_at $p_bank2 $p_west $p_south MY
place_at $p_bank3 $p_east $p_south R0

# Capture banks, north centre
# The pair is centred on the core. Where that leaves less than a channel between bank 1 and the P block,
# bank 1 moves up to two halos from the P block instead, so the two pinless edges leave no narrow
# strip of rows without taps between them.
lassign [macro_size $capture_bank0] capture_width capture_height
set capture_east [expr {($core_left + $core_right) / 2 + $channel / 2}]
if {$capture_east + $capture_width > $p_west - $channel} {
  set capture_east [expr {$p_west - 2 * $halo - $capture_width}]
}
set capture_west [expr {$capture_east - $channel - $capture_width}]
place_at $capture_bank0 $capture_west [expr {$core_top - $capture_height}] MY
place_at $capture_bank1 $capture_east [expr {$core_top - $capture_height}] R0

# Keep-outs
# A hard halo keeps cells off every macro edge. Beside each pin edge a soft blockage keeps the placer's
# logic out of a band sized for five hold buffers per input pin, which the repair steps may fill.
set buffer [[ord::get_db] findMaster $::env(HOLD_BUF_CELL)]
set buffer_area [expr {[$buffer getWidth] * [$buffer getHeight] / double($dbu) / $dbu}]
set band_fill 0.5
set halo_dbu [expr {round($halo * $dbu)}]
set placed [concat $coef_lane0 $coef_lane1 $capture_bank0 $capture_bank1 $p_bank0 $p_bank1 $p_bank2 $p_bank3]
foreach inst $placed {
  odb::dbBox_create $inst $halo_dbu $halo_dbu $halo_dbu $halo_dbu

  set inputs 0
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} { incr inputs }
  }
  set box [$inst getBBox]
  set height [expr {([$box yMax] - [$box yMin]) / double($dbu)}]
  set band [expr {$::env(HOLD_BUFFERS_PER_PIN) * $inputs * $buffer_area / $height / $band_fill}]
  set band_dbu [expr {round($band * $dbu)}]
  if {[$inst getOrient] eq "MY"} {
    set x0 [expr {[$box xMax] + $halo_dbu}]
    set x1 [expr {$x0 + $band_dbu}]
  } else {
    set x1 [expr {[$box xMin] - $halo_dbu}]
    set x0 [expr {$x1 - $band_dbu}]
  }
  set blockage [odb::dbBlockage_create $block $x0 [$box yMin] $x1 [$box yMax]]
  $blockage setSoft
  puts [format "macro_place: %s %s at (%.3f, %.3f), %d inputs, hold band %.2f um" [$inst getName] \
    [$inst getOrient] [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] $inputs $band]
}

# Collars
# Each memory's self-test collar drives every macro input through its multiplexer and compares the read
# data, so its registers are held to a region beside the macro's pin edge, half a channel deep, where
# the placer would otherwise draw the sequencers towards the controller. Other cells may share it.
set reach [expr {$channel / 2 - $halo}]
set reach_dbu [expr {round($reach * $dbu)}]
foreach inst $placed {
  set wrapper [string range [$inst getName] 0 end-[string length ".u_macro"]]
  set members {}
  foreach cell [$block getInsts] {
    if {[string first "$wrapper.u_collar." [$cell getName]] == 0} { lappend members $cell }
  }
  if {[llength $members] == 0} { error "macro_place: no collar registers beside [$inst getName]" }
  set box [$inst getBBox]
  if {[$inst getOrient] eq "MY"} {
    set x0 [expr {[$box xMax] + $halo_dbu}]
    set x1 [expr {$x0 + $reach_dbu}]
  } else {
    set x1 [expr {[$box xMin] - $halo_dbu}]
    set x0 [expr {$x1 - $reach_dbu}]
  }
  set region [odb::dbRegion_create $block "collar_[string map {. _} $wrapper]"]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region $x0 [$box yMin] $x1 [$box yMax]
  foreach cell $members { $region addInst $cell }
  puts [format "macro_place: %d collar registers of %s in %.2f x %.2f um" [llength $members] $wrapper $reach \
    [expr {([$box yMax] - [$box yMin]) / double($dbu)}]]
}

# Legality
foreach inst $placed {
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "macro_place: [$inst getName] leaves the core"
  }
  foreach other $placed {
    set next [$other getBBox]
    if {$other ne $inst && [$box xMin] < [$next xMax] && [$next xMin] < [$box xMax] && [$box yMin] < [$next yMax] && [$next yMin] < [$box yMax]} {
      error "macro_place: [$inst getName] overlaps [$other getName]"
    }
  }
}
