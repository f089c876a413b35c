source flow/kit.tcl
set out $::env(BUILD_DIR)
set_thread_count 8

# First step of the timing ECO: hold in shift mode. flow/eco.tcl times the functional constraints,
# in which scan_en holds every scan path off and the scan-in ports are false paths for hold, so its
# hold repair never sees the paths from the scan-in ports to the first flop of each chain, nor any
# scan path that the functional mode leaves untimed. This step times the starting database in the
# shift mode (constraints/becrux_tme_shift.sdc, with ECO_SDC for a later revision) at FF, on the
# same parasitics as flow/eco.tcl: the extraction of the starting database, and the fitted estimate
# for a net that this step creates.
#
# Each scan-in pin (SI) whose hold slack in the shift mode is below the margin gets a hold buffer
# next to it, on its own branch of the net (insert_buffer -load_pins), so the functional loads of a
# flop output that also feeds the chain keep their net. The step times again after each round and
# adds a buffer in series where one was not enough, for at most four rounds. Nothing is written to
# the database here: the step writes the insertions, in order, to $out/eco_shift.txt, and
# flow/eco.tcl makes them first, in its own session, before its functional repairs; its
# legalisation and routing then treat the new buffers as any other new cell. A hold miss in the
# shift mode at a pin that is not a scan-in pin is reported and left to sign-off.
#
# Settings: BUILD_DIR, ECO_START (the starting database, else $out/route.odb) and ECO_SDC. Reads
# $out/eco_routed.spef; writes $out/eco_shift.txt and $out/eco_shift.rpt.

# The step times the fast corner alone, where hold in the shift mode binds (run release_build: +24.19
# ps at SS, +5.68 ps at FF on A0), as sign-off times each corner in a session of its own. It reads
# the parasitics before the constraints, as sign-off does: the constraints take their port delays
# against the register nearest the mean clock arrival, and that register is chosen when they are
# read, so read before the parasitics they name another one and the scan-in paths read several
# picoseconds off sign-off's.
source $platform/liberty_suppressions.tcl
foreach file [concat [liberty_files FF {LVT RVT SLVT}] $memory_liberty] { read_liberty $file }
set start $out/route.odb
if {[info exists ::env(ECO_START)]} { set start $::env(ECO_START) }
read_db $start
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source flow/port_buffer_names.tcl

source $platform/setRC.tcl
source flow/layer_rc.tcl
estimate_parasitics -placement
read_spef $out/eco_routed.spef
set ::clock_tree_built 1
read_sdc constraints/becrux_tme_shift.sdc
if {[info exists ::env(ECO_SDC)]} {
  foreach file $::env(ECO_SDC) { read_sdc $file }
}
# OpenSTA passes no clock edge through a clock gate whose SE input is held at 1, so with scan_en held
# at 1 on the port, as the constraints hold it, every register behind a clock gate (the AXI4-Lite
# registers behind the divider's gate among them) is left untimed here, although sign-off times
# them. The scan enable is held at 1 on the scan flops' SE pins instead, and left free at the clock
# gates, which then pass the clock as they do in shift, where every gate is open.
unset_case_analysis [get_ports scan_en]
set scan_enables [get_pins -of_objects [get_cells -filter "ref_name =~ SDF*"] -filter "lib_pin_name == SE"]
set_case_analysis 1 $scan_enables
set_dont_use $dont_use

# the margin over the hold requirement, in ps, as in the functional hold repair of flow/eco.tcl
set margin 5
set rounds 4

set report $out/eco_shift.rpt
set channel [open $report w]
puts $channel "hold in shift mode at FF before the functional ECO: margin $margin ps, from $start;\
  scan_en held at 1 on [llength $scan_enables] scan-flop SE pins"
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
summary "starting database, shift mode"

# {pin slack_ps} of every hold endpoint below the margin, worst first
proc short_endpoints {} {
  global margin
  set found {}
  foreach end [find_timing_paths -path_delay min -sort_by_slack -group_path_count 100000 -endpoint_path_count 1 \
      -slack_max $margin] {
    lappend found [list [get_full_name [$end pin]] [sta::time_sta_ui [$end slack]]]
  }
  return $found
}

# smallest hold buffer first; a pin still short after a round gets the next one in series
set cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
unset_dont_use [join $cells]
set insertions {}
set others {}
for {set round 1} {$round <= $rounds} {incr round} {
  set short [short_endpoints]
  set fixed 0
  set others {}
  foreach entry $short {
    lassign $entry name slack
    if {![string match */SI $name]} { lappend others $entry; continue }
    set pin [sta::find_pin $name]
    set iterm [sta::sta_to_db_pin $pin]
    lassign [$iterm getAvgXY] found x y
    if {!$found} { error "no position for pin $name" }
    set need [expr {$margin - $slack}]
    set cell [lindex $cells [expr {$need < 4 ? 0 : $need < 8 ? 1 : $need < 12 ? 2 : 3}]]
    set location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    insert_buffer -buffer_cell $cell -load_pins $pin -location $location -buffer_name eco_shift_hold \
      -net_name eco_shift_net
    lappend insertions [list $name $cell {*}$location [format %.2f $slack]]
    incr fixed
  }
  set channel [open $report a]
  puts $channel "\nround $round: [llength $short] endpoints below the margin, $fixed scan-in pins given a hold buffer"
  close $channel
  if {$fixed == 0} break
  summary "after round $round, the new nets estimated"
}
set short [short_endpoints]
set left 0
foreach entry $short { if {[string match */SI [lindex $entry 0]]} { incr left } }

set channel [open $out/eco_shift.txt w]
puts $channel "# generated by flow/eco_shift.tcl from $start: scan-in pin, hold buffer, location (um), slack (ps) before"
foreach insertion $insertions { puts $channel $insertion }
close $channel

set channel [open $report a]
puts $channel "\nhold buffers to insert: [llength $insertions]; scan-in pins still below the margin: $left;\
  other shift-mode endpoints below the margin, left to sign-off: [llength $others]"
foreach entry $others { puts $channel "  $entry" }
close $channel
puts "eco_shift: [llength $insertions] hold buffers at scan-in pins, $left scan-in pins still below\
  $margin ps, [llength $others] other endpoints below it"
