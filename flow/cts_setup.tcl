# Clock tree set-up

# Clock wires
# The platform prices clock wires at 51 ohm/um, but the tree is routed on M5 and above at about 19.
set_wire_rc -clock -layer M5

# Memory clock pins
# The tree builder would give the SRAMs a tree of their own, clocked well ahead of the registers. Their
# clock pins leave the clock net here and join the register tree once it is built (cts_repair.tcl).
set ::memory_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[[$iterm getMTerm] getSigType] ne "CLOCK" || $net eq "NULL"} continue
    lappend ::memory_clock_pins [list $iterm [$net getName]]
    $iterm disconnect
  }
}
puts "cts_setup: [llength $::memory_clock_pins] memory clock pins held back from the tree"
