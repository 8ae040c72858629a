# Pin placement

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set die_right [expr {[$die xMax] / double($dbu)}]
# The west and east stretches count down from where the core's top edge stood before the core took in the
# north margin (doc/flow.rst, Outline), so every pin keeps release 2.0's place.
set pin_top [expr {[$die yMax] / double($dbu) - $::env(CORE_MARGIN_UM)}]
set middle [expr {($core_left + $core_right) / 2}]
set keep_clear [expr {$::env(MACRO_HALO_UM) + 1.0}]

# Port names of a bus, lowest bit first
proc bits {name width} {
  set names {}
  for {set i 0} {$i < $width} {incr i} { lappend names "$name\[$i\]" }
  return $names
}

# Ports spread evenly over a stretch of one edge, the first at the start
proc spread {ports layer edge from to} {
  set step [expr {($to - $from) / max(1, [llength $ports] - 1)}]
  set die [[ord::get_db_block] getDieArea]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set at $from
  foreach port $ports {
    switch $edge {
      west { set location [list 0 $at] }
      east { set location [list [expr {[$die xMax] / double($dbu)}] $at] }
      south { set location [list $at 0] }
    }
    place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
    set at [expr {$at + $step}]
  }
}

set coef_height [expr {[[$db findMaster fakeregfile_64x64] getHeight] / double($dbu)}]
set coef_width [expr {[[$db findMaster fakeregfile_64x64] getWidth] / double($dbu)}]
set p_height [expr {2 * [[$db findMaster fakeram_256x64] getHeight] / double($dbu) + $::env(MACRO_HALO_UM)}]

# Transmit interface, west, carriers above corrections
set tx_ports [list tx_in_valid {*}[bits tx_in_c0_i 16] {*}[bits tx_in_c0_q 16] {*}[bits tx_in_c1_i 16] {*}[bits tx_in_c1_q 16] \
  tx_corr_valid {*}[bits tx_corr_up_i 16] {*}[bits tx_corr_up_q 16] {*}[bits tx_corr_lo_i 16] {*}[bits tx_corr_lo_q 16]]
spread $tx_ports M4 west [expr {$pin_top - $coef_height - $keep_clear}] [expr {$core_bottom + $coef_height + $keep_clear}]

# Observation input, east, below the P banks
set obs_ports [list obs_valid {*}[bits obs_i 16] {*}[bits obs_q 16]]
spread $obs_ports M4 east [expr {$pin_top - $p_height - $keep_clear}] [expr {$core_bottom + $keep_clear}]

# Register port, south-west
set reg_ports [list reg_req reg_we {*}[bits reg_addr 12] {*}[bits reg_wdata 32] reg_ack reg_err {*}[bits reg_rdata 32] reg_irq]
spread $reg_ports M5 south [expr {$core_left + $coef_width + $keep_clear}] [expr {$middle - 6.0}]

# Clocks and resets, middle of the south edge
spread {rst_cfg_n clk_cfg clk_core rst_core_n} M5 south [expr {$middle - 3.0}] [expr {$middle + 3.0}]

# Scan, south-east
set scan_ports {scan_en test_mode}
for {set chain 0} {$chain < 12} {incr chain} { lappend scan_ports "scan_in\[$chain\]" "scan_out\[$chain\]" }
spread $scan_ports M5 south [expr {$middle + 6.0}] [expr {$core_right - $keep_clear}]

# Every port placed
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} { error "pins: [$bterm getName] has no place" }
}
