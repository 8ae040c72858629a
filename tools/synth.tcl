# Synthesis of honeyguide_dpd with gatesyn

set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
set out_dir $::env(SYNTH_DIR)
file mkdir $out_dir
set_thread_count $::env(NUM_CORES)

# Slow libraries, LVT first so that it gives the flip-flops
foreach vt {LVT RVT SLVT} {
  foreach group {SEQ INVBUF SIMPLE AO OA} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
  }
}

# Macros, typical view only
foreach macro {fakeram_256x128 fakeram_256x64 fakeregfile_64x64} {
  read_liberty $lib_dir/$macro.lib
}

# Cells the flow cannot scan or route
# DFFHQx4 has no scan twin, and the platform bars the fractional drives, HB delay cells among them.
set_dont_use {DFFHQx4_ASAP7_75t_* *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*}

# Sources
read_rtl -top honeyguide_dpd -parameter LANES=$::env(LANES) {*}$::env(RTL_FILES)

# Registers as written, for the sign-off structure check and for eqcheck
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Units kept apart for the cell count of each unit (make unit-cells). The logic is still optimised
# across the borders, so the netlist has the cells of the flat run.
if {[info exists ::env(KEEP_UNITS)]} {
  set_keep_hierarchy -all -across
}

# Constraints
read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

synthesize -stages $out_dir/stages

# Results
write_netlist $out_dir/honeyguide_dpd.v
write_register_record $out_dir/registers.tsv
report_results > $out_dir/results.txt
report_cell_usage -flat > $out_dir/cells.txt
report_estimate > $out_dir/estimate.txt
report_memories > $out_dir/memories.txt
