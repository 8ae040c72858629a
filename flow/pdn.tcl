# Power grid

# Supply nets
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# SoC straps above the block
# The SoC's M8 straps are assumed horizontal, every 25 um for each rail, VDD at 6.25 um and VSS at
# 18.75 um above the die origin. They feed the block where they cross its M7 straps.
set feed_pitch 25.0
set vss_feed_row 18.75
set core [[ord::get_db_block] getCoreArea]
set core_bottom [expr {[$core yMin] / double([[ord::get_db_block] getDbUnitsPerMicron])}]

# M6 straps under the SoC straps
# Nine M6 pairs per feed pitch put a strap of each rail, with its M6-M7 via, under every SoC strap of
# that rail, since the rails' SoC straps lie an odd number of half pitches apart. The ground strap is
# laid first in each pair.
set m6_pitch [expr {$feed_pitch / 9}]
set m6_width 0.544
set m6_offset [expr {fmod($vss_feed_row - $core_bottom, $m6_pitch)}]
set m6_spacing [expr {$m6_pitch / 2 - $m6_width}]

# Core grid
# The M7 straps are the block's supply pins. M8 and M9 stay free for the SoC's grid.
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing $m6_spacing -pitch $m6_pitch -offset $m6_offset
add_pdn_stripe -grid core -layer M7 -width 0.544 -pitch 10.8 -offset 2.7
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Full 7 x 7 cut arrays between M6 and M7. The default array puts cuts 34 nm apart, under the kit's 45 nm.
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
