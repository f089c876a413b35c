source flow/kit.tcl
set out $::env(BUILD_DIR)
set source $::env(RC_SOURCE)
set corner $::env(CORNER)
set_thread_count 4

# Slew and wire capacitance of every signal net, from the flow's estimate on the global routes or
# from the extraction of the detailed routes, for flow/rc_compare.py. The detailed route changes no
# cell, so the two databases hold the same nets.
source $platform/liberty_suppressions.tcl
foreach file [concat [liberty_files $corner {LVT RVT SLVT}] $memory_liberty] {
  read_liberty $file
}
if {$source eq "estimate"} {
  read_db $out/groute.odb
} else {
  read_db $out/route.odb
}
source flow/port_buffer_names.tcl
source $platform/setRC.tcl
if {[info exists ::env(RC_LAYERS)]} { source $::env(RC_LAYERS) }
set ::clock_tree_built 1
read_sdc constraints/becrux_tme_func.sdc
set_routing_layers -signal M2-M7 -clock M4-M7
if {$source eq "estimate"} {
  global_route -start_incremental
  global_route -end_incremental
  estimate_parasitics -global_routing
} else {
  read_spef $::env(RC_SPEF)
}

set channel [open $::env(RC_OUT) w]
puts $channel "net\tpins\twire_ff\tdriver_slew_ps\tworst_load_slew_ps\tdriver"
set failed {}
proc net_row {net} {
  set driver ""
  set driver_slew 0
  set load_slew 0
  set count 0
  foreach pin [get_pins -quiet -of_objects $net] {
    incr count
    set slew [get_property $pin slew_max]
    if {[get_property $pin direction] eq "output"} {
      set driver [get_full_name $pin]
      set driver_slew $slew
    } else {
      set load_slew [expr {max($load_slew, $slew)}]
    }
  }
  foreach port [get_ports -quiet -of_objects $net] {
    incr count
    if {[get_property $port direction] eq "input"} {
      set driver [get_full_name $port]
    } else {
      set load_slew [expr {max($load_slew, [get_property $port slew_max])}]
    }
  }
  if {$driver eq "" || $count < 2} { return "" }
  set wire [expr {[$net wire_capacitance [sta::cmd_scene] max] * 1e15}]
  return [format "%s\t%d\t%.3f\t%.2f\t%.2f\t%s" [get_full_name $net] $count $wire $driver_slew $load_slew $driver]
}
foreach net [get_nets *] {
  if {[get_full_name $net] in {VDD VSS}} continue
  if {[catch {net_row $net} row]} {
    lappend failed "[get_full_name $net] ($row)"
  } elseif {$row ne ""} {
    puts $channel $row
  }
}
close $channel
puts "rc_compare: [llength $failed] nets not listed: [lrange $failed 0 20]"
