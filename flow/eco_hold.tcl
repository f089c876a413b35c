source flow/kit.tcl
set out $::env(BUILD_DIR)
set mode $::env(ECO_HOLD_MODE)
set_thread_count 8

# Hold round after the ECO route, timed at FF alone, one mode a session, in sign-off's order of
# parasitics and constraints.
#
# Why the round exists: the ECO's shift step (flow/eco_shift.tcl) buffers only scan-in pins and
# leaves every other shift-mode hold miss to the functional repair of flow/eco.tcl, which times the
# functional constraints only. The two modes take their input delays against different registers
# (the one nearest the mean clock arrival of each mode), so an input path can meet hold in one mode
# and miss it in the other. On the B0 of run rtl_repairs the shift step left 164 such endpoints, and
# the finished database read, in this round's timing, +1.87 ps in the functional mode but -3.31 ps in
# the shift mode at FF
# (axi_master.rdata_q D pins, from m_axi_rdata, whose shift-mode register is clocked about 7 ps
# earlier).
#
# Run by make once for each mode, shift first, on the routed database of the last step
# ($out/eco_vt.odb) and its extraction ($out/eco_final.spef). The timing is that of the routed
# wires, so an endpoint is repaired where it misses, with a guard band for the route of the round
# itself, which moves the slack of untouched neighbours: each hold endpoint that
# is a cell pin and whose slack at FF is below the trigger gets a hold buffer next to it, on its own
# branch of the net (insert_buffer -load_pins), chosen for the margin over the requirement, since
# its new net is estimated until it is routed. The session times again after each round and adds a buffer in
# series where one was not enough, for at most four rounds. A new net is estimated from its
# placement with the fitted layer RC, and every other net keeps its extraction. An endpoint that is
# a port is reported and left. The shift session (ECO_HOLD_MODE=shift) holds the scan enable at 1 on
# the scan flops' SE pins and leaves the clock gates free, as flow/eco_shift.tcl does, and writes its
# insertions to $out/eco_hold_shift.txt. That timing of the shift mode is the more pessimistic on
# input paths: on the A0 of run rtl_repairs it read +1.00 ps at axi_master.rdata_q[55] D, where
# sign-off's worst shift-mode hold at FF was +5.24 ps, so the session may buffer an endpoint that
# sign-off would pass. The functional session (ECO_HOLD_MODE=func) makes those
# first, then its own, and writes both, in order, to $out/eco_hold_func.txt. If either session made a
# buffer, it then legalises the new cells with every other cell held, takes the wires off each net
# whose pins changed, runs the incremental global route and writes $out/eco_hold_edit.odb, which
# flow/eco_route.sh routes; with none, it writes no database, and make takes $out/eco_vt.odb as it
# is. A buffer on a functional path slows setup at SS: the stage's setup is read in the reports and
# at sign-off.
#
# Settings: BUILD_DIR, ECO_HOLD_MODE and ECO_SDC for a later revision's constraints.

source $platform/liberty_suppressions.tcl
foreach file [concat [liberty_files FF {LVT RVT SLVT}] $memory_liberty] { read_liberty $file }
read_db $out/eco_vt.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source flow/port_buffer_names.tcl

source $platform/setRC.tcl
source flow/layer_rc.tcl
set_routing_layers -signal M2-M7 -clock M4-M7
estimate_parasitics -placement
read_spef $out/eco_final.spef
# the constraints after the parasitics, as sign-off reads them (see flow/eco_shift.tcl)
set ::clock_tree_built 1
read_sdc constraints/becrux_tme_$mode.sdc
if {[info exists ::env(ECO_SDC)]} {
  foreach file $::env(ECO_SDC) { read_sdc $file }
}
if {$mode eq "shift"} {
  unset_case_analysis [get_ports scan_en]
  set scan_enables [get_pins -of_objects [get_cells -filter "ref_name =~ SDF*"] -filter "lib_pin_name == SE"]
  set_case_analysis 1 $scan_enables
} elseif {$mode ne "func"} {
  error "ECO_HOLD_MODE is $mode, expected shift or func"
}
set_dont_use $dont_use

# the margin over the hold requirement that a repaired endpoint is given, in ps, as in the other hold
# repairs of the ECO
set margin 5
# the slack under which an endpoint is repaired, in ps: with 0, the round's route on the B0 of run
# rtl_repairs took an endpoint that it had left at +0.08 ps to -0.18 ps (axi_master.rdata_q[80] D)
set trigger 1
set rounds 4

set report $out/eco_hold_$mode.rpt
set channel [open $report w]
puts $channel "hold in $mode mode at FF after the ECO route: margin $margin ps, from $out/eco_vt.odb"
close $channel
proc summary {title} {
  global report
  set channel [open $report a]
  puts $channel "\n$title"
  close $channel
  report_worst_slack -min -digits 2 >> $report
  report_tns -min -digits 2 >> $report
  report_checks -path_delay min -format end -group_path_count 10 >> $report
}

# {pin slack_ps} of every hold endpoint below the given slack, worst first
proc short_endpoints {below} {
  set found {}
  foreach end [find_timing_paths -path_delay min -sort_by_slack -group_path_count 100000 -endpoint_path_count 1 \
      -slack_max $below] {
    lappend found [list [get_full_name [$end pin]] [sta::time_sta_ui [$end slack]]]
  }
  return $found
}

if {$mode eq "func"} {
  global_route -start_incremental
  # What each cell was before the edits: master and origin.
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getOrigin]]
  }
}

set cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
unset_dont_use [join $cells]
proc insert {name cell x y} {
  set pin [sta::find_pin $name]
  if {$pin eq "NULL"} { error "no pin $name in the design" }
  insert_buffer -buffer_cell $cell -load_pins $pin -location [list $x $y] -buffer_name eco_hold \
    -net_name eco_hold_net
}

# the shift session's insertions, made first and in its order
set insertions {}
if {$mode eq "func"} {
  set shift_list $out/eco_hold_shift.txt
  if {![file exists $shift_list]} { error "no $shift_list: the shift session of this step has not run" }
  set channel [open $shift_list]
  foreach line [split [read $channel] \n] {
    if {[string trim $line] eq "" || [string match "#*" $line]} continue
    lassign $line name cell x y
    insert $name $cell $x $y
    lappend insertions $line
  }
  close $channel
  summary "the shift session's [llength $insertions] hold buffers made, their nets estimated"
} else {
  summary "routed database, extracted"
}
set made_before [llength $insertions]

set ports {}
set repaired [dict create]
for {set round 1} {$round <= $rounds} {incr round} {
  set short [short_endpoints [expr {$round == 1 ? $trigger : $margin}]]
  if {$round > 1} {
    # after the first round only the repaired endpoints are taken further
    set kept {}
    foreach entry $short {
      if {[dict exists $repaired [lindex $entry 0]]} { lappend kept $entry }
    }
    set short $kept
  }
  set fixed 0
  set ports {}
  foreach entry $short {
    lassign $entry name slack
    set pin [sta::find_pin $name]
    set iterm [expr {$pin eq "NULL" ? "NULL" : [sta::sta_to_db_pin $pin]}]
    if {$iterm eq "NULL"} { lappend ports $entry; continue }
    lassign [$iterm getAvgXY] found x y
    if {!$found} { error "no position for pin $name" }
    set need [expr {$margin - $slack}]
    set cell [lindex $cells [expr {$need < 4 ? 0 : $need < 8 ? 1 : $need < 12 ? 2 : 3}]]
    set location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    insert $name $cell {*}$location
    lappend insertions [list $name $cell {*}$location [format %.2f $slack]]
    dict set repaired $name 1
    incr fixed
  }
  set channel [open $report a]
  puts $channel "\nround $round: [llength $short] endpoints [expr {$round == 1 ? "below $trigger ps" : "repaired and still below the margin"}],\
    $fixed pins given a hold buffer"
  close $channel
  if {$fixed == 0} break
  summary "after round $round, the new nets estimated"
}
set left [expr {[llength [short_endpoints $trigger]] - [llength $ports]}]

set channel [open $out/eco_hold_$mode.txt w]
puts $channel "# generated by flow/eco_hold.tcl in $mode mode from $out/eco_vt.odb: pin, hold buffer, location (um), slack (ps) before"
foreach insertion $insertions { puts $channel $insertion }
close $channel

set own [expr {[llength $insertions] - $made_before}]
set channel [open $report a]
puts $channel "\nhold buffers of this session: $own; pins still below $trigger ps: $left;\
  ports below $trigger ps, left to sign-off: [llength $ports]"
foreach entry $ports { puts $channel "  $entry" }
close $channel
puts "eco_hold: $mode mode, $own hold buffers, $left pins still below $trigger ps, [llength $ports] ports below it"

if {$mode ne "func"} exit
if {$insertions eq {}} {
  puts "eco_hold: no hold buffer in either mode, no database written"
  exit
}

# Cells that kept their master stay where they are; the new cells are legalised around them.
set held {}
set added {}
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} {
    lappend added $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held { $inst setPlacementStatus PLACED }

set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lrange [dict get $before $name] 1 2] ne [$inst getOrigin]} {
    lappend moved $inst
  }
}
set touched [dict create]
foreach inst [concat $added $moved] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
global_route -end_incremental -congestion_report_file $out/eco_hold_congestion.rpt

set channel [open $report a]
puts $channel "\nedits: [llength $added] cells added, [llength $moved] moved of [dict size $before];\
  [dict size $touched] nets routed again"
close $channel
summary "after the edits, with the new wires estimated"
puts "eco_hold: [llength $added] cells added, [llength $moved] moved, [dict size $touched] nets to route"

global_connect
write_db $out/eco_hold_edit.odb
