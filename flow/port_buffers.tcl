# Port buffers for the scan controls
# buffer_ports leaves out inputs that the constraints hold constant, and the global placement step removes
# every buffer before it starts, so scan_en and test_mode get theirs here, after that step.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach port {scan_en test_mode} {
  lassign [[$block findBTerm $port] getFirstPinLocation] x y
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net $port -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
    -buffer_name ${port}_port_buffer -net_name ${port}_buffered
}
