# Spare cells of a database: name, cell, place, orientation, status and dont_touch

read_db $::env(SPARES_ODB)
set out [open $::env(SPARES_LIST) w]
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [[ord::get_db_block] getInsts]] {
  if {![string match spare_* [$inst getName]]} continue
  puts $out [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] \
    [$inst getPlacementStatus] [$inst isDoNotTouch]]
}
close $out
