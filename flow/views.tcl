# Hand-off views of the final layout, one corner a session

set corner $::env(VIEWS_CORNER)
set design $::env(DESIGN)
set out $::env(VIEWS_DIR)
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM

# Libraries of this corner alone
# The kit holds two releases of one FF library. The oldest of each is the one that the flow reads.
foreach vt {LVT RVT SLVT} {
  foreach group {SEQ INVBUF SIMPLE AO OA} {
    read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]] 0]
  }
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeregfile_64x64} {
  read_liberty $lib_dir/$macro.lib
}
read_db $::env(VIEWS_ODB)

# Parasitics first, so that the port budgets count from the extracted tree's mean arrival
read_spef $::env(VIEWS_SPEF)
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]

# Timing model
# The model carries the tree's own latency, and no source latency from outside the block.
set_clock_latency -source 0 [all_clocks]
set name ${design}_[string tolower $corner]
write_timing_model -library_name $name -cell_name $design $out/$name.lib

# Abstract and constraints, once
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $out/$design.lef
  write_sdc $out/$design.sdc
}
