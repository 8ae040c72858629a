# Hand-off constraints read against the hand-off netlist, as at the top
# Bad input: make check-views-sdc-bad, which puts one port load of a copy of the SDC on a missing port

set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
set corner $::env(VIEWS_CORNER)

foreach vt {LVT RVT SLVT} {
  foreach name [list AO_${vt}_${corner}_nldm_211120.lib.gz INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
                  OA_${vt}_${corner}_nldm_211120.lib.gz SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
                  SEQ_${vt}_${corner}_nldm_220123.lib] {
    read_liberty $lib_dir/asap7sc7p5t_$name
  }
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeregfile_64x64} {
  read_liberty $lib_dir/$macro.lib
}
read_verilog $::env(VIEWS_NETLIST)
link_design $::env(DESIGN)

# Everything the timer says from here on is about the constraints
puts "reading $::env(VIEWS_SDC)"
if {[catch {read_sdc $::env(VIEWS_SDC)} message]} {
  puts "Error: $message"
  exit 1
}
puts "read $::env(VIEWS_SDC): [llength [all_clocks]] clocks"
