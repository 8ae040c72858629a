# Scan enable distribution of the routed block at one corner: buffers, sinks, insertion delay and slew

set corner $::env(TREE_CORNER)
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM

# Libraries of this corner, spelled out as in the views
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

read_db $::env(TREE_ODB)
read_spef $::env(TREE_SPEF)
set ::clock_tree_built 1
read_sdc $::env(TREE_SDC)
set_propagated_clock [all_clocks]

# Walk from the port through buffers and inverters
set block [ord::get_db_block]
set port_net [[$block findBTerm scan_en] getNet]
set buffers [dict create]
set sinks [dict create]
set levels 0
set widest 0
set nets [list $port_net]
set tree_nets {}
while {[llength $nets] > 0} {
  set next {}
  foreach net $nets {
    lappend tree_nets $net
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      incr loads
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
        dict incr buffers $master
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend next [$output getNet] }
        }
      } else {
        regexp {^([A-Z]+)} $master kind
        dict incr sinks "$kind/[[$iterm getMTerm] getName]"
      }
    }
    set widest [expr {max($widest, $loads)}]
  }
  if {[llength $next] > 0} { incr levels }
  set nets $next
}

puts "tree: corner $corner"
puts "tree: [llength $tree_nets] nets, $levels buffer levels, largest fanout $widest"
set buffer_count 0
dict for {master count} $buffers {
  puts "tree: buffer $master $count"
  incr buffer_count $count
}
puts "tree: buffers $buffer_count"
set sink_count 0
dict for {pin count} $sinks {
  puts "tree: sink $pin $count"
  incr sink_count $count
}
puts "tree: sinks $sink_count"

# Insertion delay from the port pin to each sink, and the worst slew on the tree
set low 1e9
set high -1e9
set low_pin ""
set high_pin ""
foreach delay {min max} {
  foreach path [find_timing_paths -from [get_ports scan_en] -path_delay $delay -group_path_count 100000 \
                  -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set points [get_property $path points]
    set start [get_property [lindex $points 0] arrival]
    set end [get_property [lindex $points end] arrival]
    set insertion [expr {$end - $start}]
    set pin [get_full_name [get_property $path endpoint]]
    if {$insertion < $low} { set low $insertion; set low_pin $pin }
    if {$insertion > $high} { set high $insertion; set high_pin $pin }
  }
}
if {$low_pin eq ""} {
  puts "FAIL tree: no timed path from scan_en"
  exit 1
}
puts [format "tree: insertion delay %.1f to %.1f ps (%s to %s)" $low $high $low_pin $high_pin]

set worst_slew 0
set worst_slew_pin ""
foreach net $tree_nets {
  foreach iterm [$net getITerms] {
    set pin [get_pins [$iterm getName]]
    set slew [get_property $pin slew_max]
    if {$slew > $worst_slew} { set worst_slew $slew; set worst_slew_pin [$iterm getName] }
  }
}
puts [format "tree: worst slew %.1f ps at %s" $worst_slew $worst_slew_pin]
