# Power grid

# Supply nets
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# The M7 straps are the block's supply pins. M8 and M9 stay free for the SoC's grid.
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3

# SoC straps above the block
# The SoC's M8 straps are assumed horizontal, every 25 um for each rail, VDD at 6.25 um and VSS at
# 18.75 um above the die origin. They feed the block where they cross its M7 straps.
set feed_pitch 25.0
set feed_rows {VDD 6.25 VSS 18.75}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_bottom [expr {[[$block getCoreArea] yMin] / double($dbu)}]

# M6 straps under the SoC straps
# Seventeen straps of each rail per feed pitch, one under every SoC strap of that rail, with the rails
# alternating. Each of the seventeen is a set of its own at exactly 25 um, because one set at 25/17 um
# is rounded by the grid generator and drifts per feed pitch.
# The M6 and M7 straps are 0.288 um wide, the width of the kit's wide supply via rules, whose cuts span
# the strap as the deck wants (V5.M6.AUX.2, V6.M7.AUX.2).
# Each strap lies on the centre line of its SoC strap, so the M6-M7 via of every feed box sits in the
# box centre. pdn_feed.tcl sets the lower ends of the M7 straps so that the drop analysis makes each of
# those vias a mesh node of its own; the floorplan check holds every node a quarter of the box inside.
set m6_width 0.288
set m6_count 17
foreach {net feed_row} $feed_rows {
  for {set k 0} {$k < $m6_count} {incr k} {
    set row [expr {$feed_row + round($k * $feed_pitch / $m6_count * $dbu) / double($dbu)}]
    set offset [expr {fmod($row - $core_bottom, $feed_pitch)}]
    # A set whose first strap would stick out below the core starts one feed pitch higher.
    if {$offset < $m6_width / 2} {
      set offset [expr {$offset + $feed_pitch}]
    }
    add_pdn_stripe -grid core -layer M6 -nets $net -width $m6_width -pitch $feed_pitch -offset $offset
  }
}

# M7 straps and vias
add_pdn_stripe -grid core -layer M7 -width 0.288 -pitch 5.4 -offset 1.35
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Four cuts of 288 x 32 nm at each M6-M7 crossing. The default array puts them 34 nm apart, under the
# kit's 45 nm.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.08 0.08}

# Macro grids
# The macros' supply pins are M4 bars across their full width. The core grid stops at each macro's
# halo, and each macro grid lays its own M5 straps with a via on every bar, joined to the core's M6.
define_pdn_grid -name ram -voltage_domains CORE -macro -cells {fakeram_.*} -halo {1.08 1.08 1.08 1.08}
add_pdn_stripe -grid ram -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.3
add_pdn_connect -grid ram -layers {M4 M5}
add_pdn_connect -grid ram -layers {M5 M6}

# The coefficient memory is read in every cycle and draws four to eight times the power per area of a
# RAM, so its straps are twice as dense, and every bar has a via within 0.27 um of any point.
define_pdn_grid -name regfile -voltage_domains CORE -macro -cells {fakeregfile_.*} -halo {1.08 1.08 1.08 1.08}
add_pdn_stripe -grid regfile -layer M5 -width 0.12 -spacing 0.15 -pitch 0.54 -offset 0.3
add_pdn_connect -grid regfile -layers {M4 M5}
add_pdn_connect -grid regfile -layers {M5 M6}
