# Scan flops in place of plain ones

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

# The scan flop has two pins more than its plain twin, so the master cannot be swapped in place.
# Each flop is rebuilt under its own name with the same connections, and SE joins scan_en. SI stays
# open until the chains are stitched after the first global placement.
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regsub {^DFFHQN(x[0-9]+_ASAP7_75t_.*)$} $master_name {SDFH\1} scan_name]} {
    if {[regexp {^(DFF|DHL|DLL)} $master_name]} { lappend kept "[$inst getName] ($master_name)" }
    continue
  }
  set scan_master [$db findMaster $scan_name]
  if {$scan_master eq "NULL"} { error "scan_swap: no scan twin $scan_name for [$inst getName]" }

  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} { dict set nets $pin [[$inst findITerm $pin] getNet] }
  odb::dbInst_destroy $inst

  set scan_inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} { [$scan_inst findITerm $pin] connect $net }
  }
  [$scan_inst findITerm SE] connect $scan_enable
  incr swapped
}

puts "scan_swap: $swapped flops swapped to scan flops"
puts "scan_swap: [llength $kept] sequential cells kept as they are"
foreach line $kept { puts "  $line" }
