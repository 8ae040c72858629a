# Lower ends of the M7 supply straps, set for the drop analysis's mesh nodes in the feed boxes

# The drop analysis feeds a rail only through a mesh node inside each feed box, the 0.288 um square of
# an M7 strap around a crossing with an assumed SoC M8 strap (flow notes, Power grid). Along an M7 strap
# it puts a node every 0.64 um from 0.32 um above the strap's lower end. An M6-M7 via that lies at
# least 0.32 um above the regular node below it becomes a node of its own; a via nearer to that node is
# merged into it. Each feed box holds the via of the M6 strap under its SoC strap, at the box centre.
# The feed rows of a rail repeat every 25 um, 0.04 um more than 39 node steps, so the via's distance
# above the regular node below it grows by 0.04 um a row over the six rows of the outline, 0.2 um in
# all. With that distance from 0.38 um on the lowest row to 0.58 um on the highest, every feed via is
# a node of its own, in the centre of its box, and stays one if the strap ends move by up to 0.06 um
# either way. So each rail's straps start 0.70 um below its lowest feed row, less a whole number of
# node steps, at the first such point below the core. The straps reach down into the die margin by at
# most one node step, and the block pins on them follow.

set node_step 0.64
set node_first 0.32
set via_rest 0.38
set feed_rows {VDD 6.25 VSS 18.75}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_bottom [[$block getCoreArea] yMin]
set die_bottom [[$block getDieArea] yMin]
set m7 [[ord::get_db_tech] findLayer M7]

foreach {net_name feed_row} $feed_rows {
  set net [$block findNet $net_name]
  set start [expr {$feed_row - $node_first - $via_rest}]
  set steps [expr {ceil(($start - $core_bottom / double($dbu)) / $node_step)}]
  set low [expr {round(($start - $steps * $node_step) * $dbu)}]
  if {$low < $die_bottom} {
    error "M7 straps of $net_name would start at [expr {$low / double($dbu)}] um, below the die"
  }

  # Vertical M7 stripes, each replaced by one that starts at the new lower end
  set moved 0
  foreach swire [$net getSWires] {
    set boxes {}
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $m7 || [$box getWireShapeType] ne "STRIPE"} {
        continue
      }
      if {[$box getDY] <= [$box getDX] || [$box yMin] > $core_bottom} {
        continue
      }
      lappend boxes $box
    }
    foreach box $boxes {
      set rect [list [$box xMin] $low [$box xMax] [$box yMax]]
      odb::dbSBox_destroy $box
      odb::dbSBox_create $swire $m7 {*}$rect STRIPE
      incr moved
    }
  }

  # Block pins on those stripes
  set pins 0
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      set rects {}
      foreach box [$bpin getBoxes] {
        set rect [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        if {[$box getTechLayer] eq $m7 && [$box yMin] <= $core_bottom && [$box getDY] > [$box getDX]} {
          lset rect 2 $low
          incr pins
        }
        lappend rects $rect
      }
      set status [$bpin getPlacementStatus]
      odb::dbBPin_destroy $bpin
      set bpin [odb::dbBPin_create $bterm]
      foreach rect $rects {
        odb::dbBox_create $bpin {*}$rect
      }
      $bpin setPlacementStatus $status
    }
  }
  puts "pdn_feed: $net_name M7 straps start at [format %.3f [expr {$low / double($dbu)}]] um, $moved stripes and $pins pin shapes"
}
