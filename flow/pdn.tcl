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
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -pitch 10.8 -offset 2.7
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The default via array between M6 and M7 puts cuts 34 nm apart, under the kit's 45 nm spacing.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}

# SRAM grids
# The macros' supply pins are M4 bars across their full width. The core's M5 straps cross every bar,
# and each crossing gets a via, so every bar reaches the grid.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells {fakeram_.* fakeregfile_.*} -halo {1.08 1.08 1.08 1.08}
# A narrow macro sees only one or two core M5 straps, so its whole current climbed through a few
# M4-M5 vias and dropped 3.7% (26 mV) at the lane 0 coefficient macro. Straps at a fifth of the
# core pitch over each macro give its bars five times the vias.
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.3
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
