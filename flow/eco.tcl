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
source flow/layer_rc.tcl
set_routing_layers -signal M2-M7 -clock M4-M7
set_dont_use $dont_use
set_dont_use *_ASAP7_75t_SL

# Parasitics extracted with the kit's rules from the starting database (flow/extract.tcl, run by make
# before this script), each corner reading the file for itself: read once for all corners, the fast
# corner's hold came out several picoseconds off. The estimate source is set to placement first, so
# that a net which the repairs below create or change is estimated from its placement with the
# fitted layer RC; without it such a net has no parasitics at all (EST-0027, and the kit has no wire
# load model), reads as a net without wire and gets the smallest buffer. Every net left as it is
# keeps its extraction.
estimate_parasitics -placement
foreach corner $corners { read_spef -corner $corner $out/eco_routed.spef }

# The constraints come after the parasitics, as sign-off reads them: they take their port delays
# against the register nearest the mean clock arrival, chosen when they are read, and read before
# the parasitics they chose it on unwired clock nets.
set ::clock_tree_built 1
read_sdc constraints/becrux_tme_func.sdc
if {[info exists ::env(ECO_SDC)]} {
  foreach file $::env(ECO_SDC) { read_sdc $file }
}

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

# Hold in shift mode, which this session does not time: flow/eco_shift.tcl, run by make just before
# this script in a session with the shift constraints, wrote the hold buffers that the scan-in pins
# need, in the order it inserted them. They are made first, so that the repairs below see them.
set shift_list $out/eco_shift.txt
if {![file exists $shift_list]} { error "no $shift_list: flow/eco_shift.tcl has not run" }
set channel [open $shift_list]
set shift_lines [split [read $channel] \n]
close $channel
set shift_buffers 0
unset_dont_use {HB*_ASAP7_75t_L HB*_ASAP7_75t_R}
foreach line $shift_lines {
  if {[string trim $line] eq "" || [string match "#*" $line]} continue
  lassign $line name cell x y
  set pin [sta::find_pin $name]
  if {$pin eq "NULL"} { error "$shift_list names $name, which is not in the design" }
  insert_buffer -buffer_cell $cell -load_pins $pin -location [list $x $y] -buffer_name eco_shift_hold \
    -net_name eco_shift_net
  incr shift_buffers
}
set_dont_use {HB*_ASAP7_75t_L HB*_ASAP7_75t_R}

# repair_design gives an output port no slew limit of its own, since a port is not a library pin, so
# a long net that ends on a port is never split. Each output whose extracted slew comes within a
# tenth of the limit, or whose driver stands more than 20 um from its pin, gets a buffer at the
# nearest point of the core to its pin; the net up to that buffer ends on a library pin, which
# repair_design below repairs.
set slew_limit [sta::max_slew_check_limit]
set core [$block getCoreArea]
set port_buffers {}
foreach port [get_ports -filter "direction==output"] {
  set bterm [$block findBTerm [get_full_name $port]]
  set box [$bterm getBBox]
  set far 0
  foreach iterm [[$bterm getNet] getITerms] {
    if {[$iterm getIoType] ne "OUTPUT"} continue
    lassign [$iterm getAvgXY] found x y
    set distance [expr {(abs($x - [$box xCenter]) + abs($y - [$box yCenter])) / double($dbu)}]
    if {$found && $distance > 20} { set far 1 }
  }
  if {!$far && [get_property $port slew_max] <= 0.9 * $slew_limit} continue
  set x [expr {min(max([$box xCenter], [$core xMin]), [$core xMax]) / double($dbu)}]
  set y [expr {min(max([$box yCenter], [$core yMin]), [$core yMax]) / double($dbu)}]
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [[$bterm getNet] getName] -location [list $x $y] \
    -buffer_name eco_port_buffer -net_name eco_port_net
  lappend port_buffers [get_full_name $port]
}

# Slew is repaired with a tenth of the limit kept back, since the new wires are estimated until they
# are routed and extracted again.
repair_design -slew_margin 10 -cap_margin 10
unset_dont_use {HB*_ASAP7_75t_L HB*_ASAP7_75t_R}
repair_timing -hold -hold_margin 5
set_dont_use {HB*_ASAP7_75t_L HB*_ASAP7_75t_R}

# setup after the buffering
# The slew and hold buffers of the first B0 round took setup from +5.1 ps to -9.4 ps on this script's
# estimate, and sign-off read -32.4 ps, so setup is repaired with a 20 ps margin. Vt swaps and sizing come first,
# since a cell that keeps its place counts as resized, then buffering for what is left. SLVT is
# allowed here, within its quarter of the cells. Hold is repaired again after it, with setup kept.
unset_dont_use *_ASAP7_75t_SL
repair_timing -setup -setup_margin 20 -skip_buffering -skip_gate_cloning -skip_buffer_removal -repair_tns 100
repair_timing -setup -setup_margin 20 -skip_gate_cloning -skip_buffer_removal -repair_tns 100
set_dont_use *_ASAP7_75t_SL
unset_dont_use {HB*_ASAP7_75t_L HB*_ASAP7_75t_R}
repair_timing -hold -hold_margin 5
set_dont_use {HB*_ASAP7_75t_L HB*_ASAP7_75t_R}
summary "after the repairs, before legalisation"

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
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
global_route -end_incremental -congestion_report_file $out/eco_congestion.rpt

set channel [open $report a]
puts $channel "\nhold buffers at scan-in pins for the shift mode (flow/eco_shift.tcl): $shift_buffers"
puts $channel "\nbuffers at output pins: [llength $port_buffers] ([join $port_buffers {, }])"
puts $channel "edits: [llength $added] cells added, [llength $resized] resized, $removed removed,\
  [llength $moved] moved of [dict size $before]; [dict size $touched] nets routed again"
close $channel
summary "after the edits, with the new wires estimated"

global_connect
# The changed nets, the ones without wires, are routed by flow/eco_route.tcl, run by make next, in a
# detailed route of the whole database.
write_db $out/eco_edit.odb
