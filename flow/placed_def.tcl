# Placed layout as DEF, for the sign-off command's early run and the floorplan check
write_def $::env(PLACED_DEF)
