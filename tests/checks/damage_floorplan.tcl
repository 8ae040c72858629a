# Copy of a floorplan with every other standard cell taken out, to see the utilization check fail

read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
# The spare cells and their tie nets are dont_touch
foreach net [$block getNets] { $net setDoNotTouch 0 }
set index 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  if {[incr index] % 2} {
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
  }
}
write_db $::env(CHECK_DAMAGED_ODB)
puts "wrote $::env(CHECK_DAMAGED_ODB): [expr {$index / 2}] of $index cells removed"
