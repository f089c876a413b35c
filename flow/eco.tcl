source flow/kit.tcl
set out $::env(BUILD_DIR)
set_thread_count 8

# Timing ECO on the routed database: slew and hold are repaired with the parasitics extracted from
# the routes, the new and resized cells are legalised with every other cell held, and only the nets
# whose pins changed are routed again.

source $platform/liberty_suppressions.tcl
set corners {ss ff}
define_corners {*}$corners
foreach corner $corners {
  set files [concat [liberty_files [string toupper $corner] {LVT RVT SLVT}] $memory_liberty]
  foreach file $files { read_liberty -corner $corner $file }
}
# The A0 round starts from the routed database. A later revision starts from a finished one, whose
# fillers are taken out first so that new cells find room and the fillers count as neither removed
# nor moved.
set start $out/route.odb
if {[info exists ::env(ECO_START)]} { set start $::env(ECO_START) }
read_db $start
remove_fillers
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

source flow/port_buffer_names.tcl

source $platform/setRC.tcl
set ::clock_tree_built 1
read_sdc constraints/becrux_tme_func.sdc
if {[info exists ::env(ECO_SDC)]} {
  foreach file $::env(ECO_SDC) { read_sdc $file }
}
set_routing_layers -signal M2-M7 -clock M4-M7
set_dont_use $dont_use
set_dont_use *_ASAP7_75t_SL

# Parasitics extracted with the kit's rules from the starting database (flow/extract.tcl, run by make
# before this script), each corner reading the file for itself: read once for all corners, the fast
# corner's hold came out several picoseconds off.
foreach corner $corners { read_spef -corner $corner $out/eco_routed.spef }

set report $out/eco.rpt
set channel [open $report w]
close $channel
proc summary {title} {
  global report
  set channel [open $report a]
  puts $channel "\n$title"
  close $channel
  report_worst_slack -max -digits 2 >> $report
  report_tns -max -digits 2 >> $report
  report_worst_slack -min -digits 2 >> $report
  report_tns -min -digits 2 >> $report
  report_check_types -max_slew -max_capacitance -violators -digits 1 >> $report
}
summary "routed database, extracted"

# What each cell was before the edits: master, origin and nets.
set before [dict create]
foreach inst [$block getInsts] {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} { lappend nets [[$iterm getNet] getName] }
  }
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getOrigin] $nets]
}

# edits
global_route -start_incremental

# repair_design gives an output port no slew limit of its own, since a port is not a library pin, so
# a long net that ends on a port is never split. Each output whose extracted slew comes within a
# tenth of the limit gets a buffer at the nearest point of the core to its pin; the net up to that
# buffer ends on a library pin, which repair_design below repairs.
set slew_limit [sta::max_slew_check_limit]
set core [$block getCoreArea]
set port_buffers {}
foreach port [get_ports -filter "direction==output"] {
  if {[get_property $port slew_max] <= 0.9 * $slew_limit} continue
  set bterm [$block findBTerm [get_full_name $port]]
  set box [$bterm getBBox]
  set x [expr {min(max([$box xCenter], [$core xMin]), [$core xMax]) / double($dbu)}]
  set y [expr {min(max([$box yCenter], [$core yMin]), [$core yMax]) / double($dbu)}]
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -net [[$bterm getNet] getName] -location [list $x $y] \
    -buffer_name eco_port_buffer -net_name eco_port_net
  lappend port_buffers [get_full_name $port]
}

# Slew is repaired with a tenth of the limit kept back, since the new wires are estimated until they
# are routed and extracted again.
repair_design -slew_margin 10 -cap_margin 10
unset_dont_use {HB*_ASAP7_75t_L HB*_ASAP7_75t_R}
repair_timing -hold -hold_margin 5
set_dont_use {HB*_ASAP7_75t_L HB*_ASAP7_75t_R}

# Cells that kept their master stay where they are; new and resized cells are legalised around them.
set held {}
set resized {}
set added {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    lappend added $inst
  } elseif {[lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
    lappend resized $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held { $inst setPlacementStatus PLACED }

# Every net on a new, resized or moved cell loses its wires and is routed again.
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lrange [dict get $before $name] 1 2] ne [$inst getOrigin]} {
    lappend moved $inst
  }
}
set touched [dict create]
foreach inst [concat $added $resized $moved] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
# A removed cell leaves its surviving nets with other pins.
set removed 0
dict for {name record} $before {
  if {[$block findInst $name] ne "NULL"} continue
  incr removed
  foreach net_name [lindex $record 3] {
    set net [$block findNet $net_name]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
      dict set touched $net_name $net
    }
  }
}
# Nets whose old wires stopped an earlier attempt of this stage's router (see below) are routed anew.
set reroute_file $out/eco_reroute_nets.txt
set reroute {}
if {[file exists $reroute_file]} {
  set channel [open $reroute_file]
  set reroute [split [string trim [read $channel]] "\n"]
  close $channel
}
foreach net_name $reroute {
  set net [$block findNet $net_name]
  if {$net ne "NULL"} { dict set touched $net_name $net }
}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
global_route -end_incremental -congestion_report_file $out/eco_congestion.rpt

# The detailed router keeps the wires of every net that has them and routes only the nets without,
# but its track assignment lays tracks along every guide it finds. The guides of the nets that keep
# their wires are cleared, so that it lays only the nets to be routed (3,400 wires, not 812,000).
foreach net [$block getNets] {
  if {![dict exists $touched [$net getName]]} { $net clearGuides }
}

set channel [open $report a]
puts $channel "\nbuffers at output pins: [llength $port_buffers] ([join $port_buffers {, }])"
puts $channel "edits: [llength $added] cells added, [llength $resized] resized, $removed removed,\
  [llength $moved] moved of [dict size $before]; [dict size $touched] nets routed again,\
  [llength $reroute] of them for their pin access"
close $channel
summary "after the edits, with the new wires estimated"

global_connect
# The router can stop with DRT-1231 (a pin without access point) on a net that kept its wires, where
# the pin access found in this session no longer meets the old wire; on the A0 database it did so
# half-way through its first pass. The net is then added to the list above and the stage fails, and
# make runs it again with that net routed anew.
if {[catch {tee -file $out/eco_route.log {
      detailed_route -output_drc $out/eco_drc.rpt -droute_end_iter 64 -verbose 1
    }} message]} {
  set channel [open $out/eco_route.log]
  set pins [regexp -all -inline {Pin (\S+) does not have access point} [read $channel]]
  close $channel
  set channel [open $reroute_file a]
  foreach {match pin} $pins {
    set iterm [$block findITerm $pin]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} { puts $channel [[$iterm getNet] getName] }
  }
  close $channel
  error "detailed route stopped: $message"
}
set violations 0
if {[file exists $out/eco_drc.rpt]} {
  set channel [open $out/eco_drc.rpt]
  set violations [llength [regexp -all -inline -line {^\s*violation type} [read $channel]]]
  close $channel
}
set channel [open $report a]
puts $channel "\ndetailed route: $violations violations"
close $channel

write_db $out/eco.odb
