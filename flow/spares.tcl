# Spare cells for metal-only changes

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# One cluster: cell, name, count, level of its inputs
# The kit has no MUX2 cell, so the AO22 and one of the two inverters make the 2:1 multiplexer. The
# asynchronous flop's set and reset are tied high (inactive) whatever its level says.
set cluster_mix {
  DFFASRHQNx1_ASAP7_75t_L  dffasr  1  low
  DFFHQNx1_ASAP7_75t_L     dff     1  low
  XOR2x1_ASAP7_75t_L       xor2    1  low
  AO22x1_ASAP7_75t_L       ao22    1  high
  AOI21x1_ASAP7_75t_L      aoi21   1  high
  OAI21x1_ASAP7_75t_L      oai21   1  low
  NAND2x1_ASAP7_75t_L      nand2   1  high
  NOR2x1_ASAP7_75t_L       nor2    1  low
  BUFx2_ASAP7_75t_L        buf     1  low
  INVx1_ASAP7_75t_L        inv     2  low
  TIEHIx1_ASAP7_75t_L      tiehi   1  -
  TIELOx1_ASAP7_75t_L      tielo   1  -
}

# Grid
# Clusters stand on every other point of a grid over the core, offset by one column from one grid row
# to the next. The grid spans the core in whole pitches, so its outer points lie on the core edges.
set core [$block getCoreArea]
lassign $::env(SPARE_PITCH_UM) pitch_x pitch_y
set columns [expr {max(1, round([$core dx] / ($pitch_x * $dbu)))}]
set grid_rows [expr {max(1, round([$core dy] / ($pitch_y * $dbu)))}]
set step_x [expr {[$core dx] / double($columns)}]
set step_y [expr {[$core dy] / double($grid_rows)}]
set open_reach [expr {($step_x + $step_y) / 2 / $dbu}]
if {$open_reach > $::env(SPARE_REACH_UM)} {
  error "spares: a grid of $columns x $grid_rows steps leaves points [format %.2f $open_reach] um from any cluster"
}

# Free room in each row
# Placed cells, macros with their halos and every placement blockage take room. Spares also keep out
# of the soft blockages beside the macro pins, which are left for hold buffers.
set ::spare_rows {}
set row_index 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set ::spare_row($row_index) [list [$box xMin] [$box xMax] [$box yMin] [$box yMax] [$row getOrient] [$row getSpacing]]
  set ::spare_busy($row_index) {}
  lappend ::spare_rows $row_index
  dict lappend rows_at_y [$box yMin] $row_index
  incr row_index
}

proc take_room {row_index x0 x1} {
  lappend ::spare_busy($row_index) [list $x0 $x1]
}

proc block_box {x0 y0 x1 y1} {
  foreach row_index $::spare_rows {
    lassign $::spare_row($row_index) row_x0 row_x1 row_y0 row_y1
    if {$x0 < $row_x1 && $row_x0 < $x1 && $y0 < $row_y1 && $row_y0 < $y1} {
      take_room $row_index $x0 $x1
    }
  }
}

set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {NONE UNPLACED}} continue
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock]} {
    set halo [$inst getHalo]
    if {$halo eq "NULL"} {
      block_box [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    } else {
      block_box [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
        [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]
    }
    continue
  }
  for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height} {
    if {![dict exists $rows_at_y $y]} continue
    foreach row_index [dict get $rows_at_y $y] {
      lassign $::spare_row($row_index) row_x0 row_x1
      if {[$box xMin] < $row_x1 && $row_x0 < [$box xMax]} { take_room $row_index [$box xMin] [$box xMax] }
    }
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  block_box [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
foreach row_index $::spare_rows {
  set ::spare_busy($row_index) [lsort -integer -index 0 $::spare_busy($row_index)]
}

# Free span of a width nearest to a point, by the distance of its centre: row, x and distance
proc nearest_room {x y width} {
  set order {}
  foreach row_index $::spare_rows {
    lassign $::spare_row($row_index) row_x0 row_x1 row_y0 row_y1
    lappend order [list [expr {abs(($row_y0 + $row_y1) / 2 - $y)}] $row_index]
  }
  set best {}
  foreach entry [lsort -integer -index 0 $order] {
    lassign $entry row_distance row_index
    if {[llength $best] && $row_distance >= [lindex $best 2]} break
    lassign $::spare_row($row_index) row_x0 row_x1 row_y0 row_y1 orient site
    set gaps {}
    set start $row_x0
    foreach span $::spare_busy($row_index) {
      lassign $span busy_x0 busy_x1
      if {$busy_x0 > $start} { lappend gaps [list $start $busy_x0] }
      set start [expr {max($start, $busy_x1)}]
    }
    if {$start < $row_x1} { lappend gaps [list $start $row_x1] }
    foreach gap $gaps {
      lassign $gap gap_x0 gap_x1
      set low [expr {$row_x0 + (($gap_x0 - $row_x0 + $site - 1) / $site) * $site}]
      set high [expr {$row_x0 + (($gap_x1 - $width - $row_x0) / $site) * $site}]
      if {$low > $high} continue
      set want [expr {$row_x0 + round(($x - $width / 2.0 - $row_x0) / double($site)) * $site}]
      set cell_x [expr {min(max($want, $low), $high)}]
      set distance [expr {abs($cell_x + $width / 2 - $x) + $row_distance}]
      if {![llength $best] || $distance < [lindex $best 2]} { set best [list $row_index $cell_x $distance] }
    }
  }
  return $best
}

# Cells
# Each cluster starts with its widest cell in the free room nearest to its grid point, which moves a
# point that falls on a macro or in a hold buffer band to the nearest row beside it. The other cells
# pack around that first one.
set clusters 0
set spare_cells 0
set spare_area 0
set moved {}
for {set row 0} {$row <= $grid_rows} {incr row} {
  for {set column [expr {$row % 2}]} {$column <= $columns} {incr column 2} {
    set prefix spare_c${column}_r${row}
    set x [expr {round([$core xMin] + $column * $step_x)}]
    set y [expr {round([$core yMin] + $row * $step_y)}]
    set anchor {}
    foreach {master_name kind count level} $cluster_mix {
      set master [$db findMaster $master_name]
      if {$master eq "NULL"} { error "spares: no cell $master_name" }
      for {set index 0} {$index < $count} {incr index} {
        set width [$master getWidth]
        if {[llength $anchor]} {
          set room [nearest_room {*}$anchor $width]
        } else {
          set room [nearest_room $x $y $width]
        }
        if {![llength $room]} { error "spares: no room for $prefix" }
        lassign $room row_index cell_x
        lassign $::spare_row($row_index) row_x0 row_x1 row_y0 row_y1 orient
        take_room $row_index $cell_x [expr {$cell_x + $width}]
        set ::spare_busy($row_index) [lsort -integer -index 0 $::spare_busy($row_index)]
        if {![llength $anchor]} {
          set anchor [list [expr {$cell_x + $width / 2}] [expr {($row_y0 + $row_y1) / 2}]]
          set shift [expr {abs([lindex $anchor 0] - $x) + abs([lindex $anchor 1] - $y)}]
          if {$shift > $dbu} { lappend moved [format "%s %.1f um" $prefix [expr {$shift / double($dbu)}]] }
        }

        set inst [odb::dbInst_create $block $master ${prefix}_${kind}_$index]
        $inst setOrient $orient
        $inst setLocation $cell_x $row_y0
        $inst setPlacementStatus FIRM
        incr spare_cells
        set spare_area [expr {$spare_area + [$master getWidth] * [$master getHeight]}]
      }
    }

    # Tie every input. Outputs stay open.
    set low_net [odb::dbNet_create $block ${prefix}_low]
    set high_net [odb::dbNet_create $block ${prefix}_high]
    [[$block findInst ${prefix}_tielo_0] findITerm L] connect $low_net
    [[$block findInst ${prefix}_tiehi_0] findITerm H] connect $high_net
    foreach {master_name kind count level} $cluster_mix {
      if {$level eq "-"} continue
      for {set index 0} {$index < $count} {incr index} {
        set inst [$block findInst ${prefix}_${kind}_$index]
        foreach iterm [$inst getITerms] {
          set mterm [$iterm getMTerm]
          if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] ne "INPUT"} continue
          if {$level eq "high" || [$mterm getName] in {SETN RESETN}} {
            $iterm connect $high_net
          } else {
            $iterm connect $low_net
          }
        }
      }
    }
    incr clusters
  }
}

# Keep repair and the tree builder away from every spare and tie net
# The tree builder stops on a dont_touch flop that it has to connect. A spare flop's clock is tied
# low, so the builder never reaches it, and the flops are kept like the gates.
set_dont_touch [get_cells spare_*]
set_dont_touch [get_nets spare_*]

# Standard-cell area without taps and spares
set logic_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match spare_* [$inst getName]] || [string match TAPCELL* [$master getName]]} continue
  if {[regexp {^(FILLER|DECAP)} [$master getName]]} continue
  set logic_area [expr {$logic_area + [$master getWidth] * [$master getHeight]}]
}
set area_um2 [expr {$spare_area / double($dbu) / $dbu}]
puts [format "spares: %d clusters on a %d x %d grid of %.3f x %.3f um, open-field reach %.2f um" \
  $clusters $columns $grid_rows [expr {$step_x / $dbu}] [expr {$step_y / $dbu}] $open_reach]
puts [format "spares: %d cells, %.1f um2, %.2f %% of %.1f um2 of standard cells" \
  $spare_cells $area_um2 [expr {100.0 * $spare_area / $logic_area}] [expr {$logic_area / double($dbu) / $dbu}]]
puts "spares: [llength $moved] clusters moved off their grid point: [join $moved {, }]"
