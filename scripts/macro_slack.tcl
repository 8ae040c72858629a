# Worst setup slack at SS into and out of each macro of the routed block

set lib_dir $::env(PLATFORM_DIR)/lib/NLDM

# SS libraries, spelled out as in views_timing.tcl
foreach vt {LVT RVT SLVT} {
  foreach name [list AO_${vt}_SS_nldm_211120.lib.gz INVBUF_${vt}_SS_nldm_220122.lib.gz \
                  OA_${vt}_SS_nldm_211120.lib.gz SIMPLE_${vt}_SS_nldm_211120.lib.gz \
                  SEQ_${vt}_SS_nldm_220123.lib] {
    read_liberty $lib_dir/asap7sc7p5t_$name
  }
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeregfile_64x64} {
  read_liberty $lib_dir/$macro.lib
}

# Routed block, parasitics and the functional constraints against the built tree
read_db $::env(MACRO_ODB)
read_spef $::env(MACRO_SPEF)
set ::clock_tree_built 1
read_sdc $::env(MACRO_SDC)
set_propagated_clock [all_clocks]

proc ps {seconds} {
  format %.1f [expr {$seconds * 1e12}]
}

proc worst_slack {paths} {
  set worst ""
  foreach path_end $paths {
    set slack [$path_end slack]
    if {$worst eq "" || $slack < $worst} { set worst $slack }
  }
  return $worst
}

set out [open $::env(MACRO_REPORT) w]
puts $out [format "%-48s %-18s %10s %10s" macro cell into_ps out_of_ps]
set count 0
foreach inst [get_cells -hierarchical *] {
  set cell [get_property $inst ref_name]
  if {![string match fake* $cell]} { continue }
  incr count
  set inputs {}
  set outputs {}
  foreach pin [get_pins -of_objects $inst] {
    if {[get_property $pin is_clock]} { continue }
    switch [get_property $pin direction] {
      input { lappend inputs $pin }
      output { lappend outputs $pin }
    }
  }

  # Into the macro: paths that end at its input pins
  set into [worst_slack [find_timing_paths -to $inputs -path_delay max -group_path_count 1 -endpoint_path_count 1]]

  # Out of the macro: paths launched by its clock through its outputs
  set out_of [worst_slack [find_timing_paths -through $outputs -path_delay max -group_path_count 1 -endpoint_path_count 1]]

  if {$into eq "" || $out_of eq ""} {
    puts "FAIL macro slack: no timed path into or out of [get_full_name $inst]"
    exit 1
  }
  puts $out [format "%-48s %-18s %10s %10s" [get_full_name $inst] $cell [ps $into] [ps $out_of]]
}
close $out
if {$count == 0} {
  puts "FAIL macro slack: no macro found"
  exit 1
}
puts "macro slack: $count macros"
