# Spares in a routed database, for the logic checks ahead of a full run

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc

# The fillers make way, the spares go in as the tap step places them, and the gaps are filled again
remove_fillers
source $::env(POST_TAPCELL_TCL)
filler_placement $::env(FILL_CELLS)
check_placement -verbose

write_def $::env(SPARES_TRIAL_DEF)
