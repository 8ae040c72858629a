# Scan enable buffer tree, built on the global placement

set block [ord::get_db_block]
set fanouts $::env(SCAN_ENABLE_FANOUT)
set masters $::env(SCAN_ENABLE_BUFFERS)

# Root: the port buffer's output
set root [[$block findBTerm scan_en] getNet]
set port_loads [$root getITerms]
if {[llength $port_loads] == 1 && [string match BUF* [[[[lindex $port_loads 0] getInst] getMaster] getName]]} {
  set root [[[[lindex $port_loads 0] getInst] findITerm Y] getNet]
}

# Sinks, through what buffers and inverters the timing-driven placement put in, which are removed.
# Synthesis drives a few gates from an inverted scan_en (the macro enables, which shift turns off);
# those sinks are kept apart and get inverters of their own below.
set items {}
set inverted_items {}
set removed {}
set nets [list [list $root 0]]
while {[llength $nets] > 0} {
  set next {}
  foreach entry $nets {
    lassign $entry net inverted
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV|CKINV)} $master]} {
        lappend removed $inst
        set flip [expr {$inverted ^ [regexp {^(INV|CKINV)} $master]}]
        lappend next [list [[$inst findITerm Y] getNet] $flip]
        continue
      }
      lassign [$iterm getAvgXY] found x y
      if {!$found} { lassign [$inst getLocation] x y }
      if {$inverted} {
        lappend inverted_items [list $x $y $iterm]
      } else {
        lappend items [list $x $y $iterm]
      }
    }
  }
  set nets $next
}
foreach item [concat $items $inverted_items] {
  set iterm [lindex $item 2]
  $iterm disconnect
  $iterm connect $root
}
foreach inst $removed {
  set net [[$inst findITerm Y] getNet]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
}
puts "scan_enable_tree: [llength $removed] buffers and inverters of the placement removed"
puts "scan_enable_tree: [llength $items] sinks, [llength $inverted_items] inverted"

# Groups of at most limit items, as few as that allows, by cutting along the longer side of their box
proc split_groups {items limit} {
  set count [llength $items]
  if {$count <= $limit} { return [list $items] }
  set groups [expr {($count + $limit - 1) / $limit}]
  set xs [lmap item $items { lindex $item 0 }]
  set ys [lmap item $items { lindex $item 1 }]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 0 : 1}]
  set sorted [lsort -integer -index $axis $items]
  set half [expr {$count * ($groups / 2) / $groups}]
  concat [split_groups [lrange $sorted 0 [expr {$half - 1}]] $limit] \
    [split_groups [lrange $sorted $half end] $limit]
}

# Levels from the sinks up. Each group gets a buffer at its centroid that drives the group, and the
# buffers are grouped again until the port can drive what is left. The buffers keep their size and
# threshold, because the later repair finds no timing pressure on them and would shrink the leaves
# to BUFx2 in RVT and slow the edges at the scan enable pins.
set core [$block getCoreArea]
set tree_buffers {}

# Inverted sinks: an inverter at the centroid of each pair, which then joins the tree as a sink. The
# pairs keep each inverter beside its macro.
proc place_at_centroid {inst group core} {
  set master [$inst getMaster]
  set sum_x 0
  set sum_y 0
  foreach item $group {
    incr sum_x [lindex $item 0]
    incr sum_y [lindex $item 1]
  }
  set x [expr {$sum_x / [llength $group]}]
  set y [expr {$sum_y / [llength $group]}]
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$master getHeight])}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return [list $x $y]
}

set inverter_master [[ord::get_db] findMaster INVx4_ASAP7_75t_L]
set index 0
if {[llength $inverted_items] > 0} {
  foreach group [split_groups $inverted_items 2] {
    set inverter [odb::dbInst_create $block $inverter_master "scan_en_invert_$index"]
    set net [odb::dbNet_create $block "scan_en_inverted_$index"]
    [$inverter findITerm Y] connect $net
    foreach item $group {
      set iterm [lindex $item 2]
      $iterm disconnect
      $iterm connect $net
    }
    lassign [place_at_centroid $inverter $group $core] x y
    lappend tree_buffers $inverter
    lappend items [list $x $y [$inverter findITerm A]]
    incr index
  }
  puts "scan_enable_tree: $index inverters for the inverted sinks"
}

set level 0
while {[llength $items] > [lindex $fanouts end]} {
  set fanout [lindex $fanouts [expr {min($level, [llength $fanouts] - 1)}]]
  set master [[ord::get_db] findMaster [lindex $masters [expr {min($level, [llength $masters] - 1)}]]]
  set next {}
  set index 0
  foreach group [split_groups $items $fanout] {
    set buffer [odb::dbInst_create $block $master "scan_en_tree_${level}_$index"]
    set net [odb::dbNet_create $block "scan_en_${level}_$index"]
    [$buffer findITerm Y] connect $net
    set sum_x 0
    set sum_y 0
    foreach item $group {
      lassign $item x y iterm
      $iterm disconnect
      $iterm connect $net
      incr sum_x $x
      incr sum_y $y
    }
    set x [expr {$sum_x / [llength $group]}]
    set y [expr {$sum_y / [llength $group]}]
    set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$master getWidth])}]
    set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$master getHeight])}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend tree_buffers $buffer
    lappend next [list $x $y [$buffer findITerm A]]
    incr index
  }
  puts "scan_enable_tree: level $level, $index [$master getName]"
  set items $next
  incr level
}
foreach item $items {
  [lindex $item 2] connect $root
}
puts "scan_enable_tree: the port drives [llength $items] buffers"
foreach buffer $tree_buffers {
  $buffer setDoNotTouch 1
}
global_connect
