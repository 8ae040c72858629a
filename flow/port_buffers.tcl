# Port buffers for the scan controls
# buffer_ports leaves out inputs that the constraints hold constant, and the global placement step removes
# every buffer before it starts, so scan_en and test_mode get theirs here, after that step, unless
# buffer_ports has already given them one.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach port {scan_en test_mode} {
  set iterms [[[$block findBTerm $port] getNet] getITerms]
  if {[llength $iterms] == 1 && [string match BUF* [[[[lindex $iterms 0] getInst] getMaster] getName]]} {
    # One name for the port buffer, whichever step made it
    [[lindex $iterms 0] getInst] rename ${port}_port_buffer
    continue
  }
  lassign [[$block findBTerm $port] getFirstPinLocation] found x y
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net $port -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
    -buffer_name ${port}_port_buffer -net_name ${port}_buffered
}

# Port buffers at their pins
# Global placement pulls each port buffer toward its loads, which left up to 85 um of wire between an
# obs_ pin and its buffer. The timing model then missed how that wire's delay grows with the input
# transition (4 ps of setup at the east pins). Each buffer goes to the core edge at its pin, and is
# kept there, so the pin sees one buffer and the wire beyond it is repaired like any other net.
# The timing-driven placement can replace a port buffer by a buffer or inverter of its own (rebuffer*),
# which then sat up to 70 um from an obs_ pin; such a cell is the pin's only load as well and moves too.
set core [$block getCoreArea]
set moved 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
  set iterms [$net getITerms]
  if {[llength $iterms] != 1} continue
  set inst [[lindex $iterms 0] getInst]
  set master [$inst getMaster]
  if {![regexp {^(BUF|INV)} [$master getName]]} continue
  lassign [$bterm getFirstPinLocation] found pin_x pin_y
  set x [expr {min(max($pin_x - [$master getWidth] / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max($pin_y - [$master getHeight] / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
  $inst setLocation $x $y
  set_dont_touch [get_cells [$inst getName]]
  incr moved
}
utl::info FLW 902 "$moved port buffers moved to their pins"

# Scan enable tree
# It is built here because the global placement step removes every buffer before it starts.
source $::env(SCAN_ENABLE_TCL)
