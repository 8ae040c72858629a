# Copy of a floorplan with every other standard cell taken out, to see the utilization check fail

read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set index 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  if {[incr index] % 2} { odb::dbInst_destroy $inst }
}
write_db $::env(CHECK_DAMAGED_ODB)
puts "wrote $::env(CHECK_DAMAGED_ODB): [expr {$index / 2}] of $index cells removed"
