source flow/kit.tcl
# Detailed routing of an ECO, with every net an ordinary net: a plain detailed route of the whole
# edited database. flow/eco.tcl left each net whose pins changed without wires and with fresh guides
# from the incremental global route; every other net keeps its wires and guides. The router reads the
# kept wires as its own, checks every rule against them (corner spacing and end of line among them),
# and may move a neighbouring wire to clear a violation.
#
# Run by make (flow/eco_route.sh) with ECO_EDIT_DB, ECO_OUT_DB, ECO_DRC_REPORT, ECO_REPORT and
# ECO_ROUTE_THREADS. ECO_FREE_PINS may name a file of cell pins whose nets lose their wires as well
# before the route: the driver writes it when an earlier attempt stopped with DRT-1231 (a pin without
# an access point) on a net that the edits did not touch. The stage fails when the router leaves any violation.
set_thread_count $::env(ECO_ROUTE_THREADS)
read_db $::env(ECO_EDIT_DB)
set block [ord::get_db_block]

set freed 0
if {[info exists ::env(ECO_FREE_PINS)] && [file exists $::env(ECO_FREE_PINS)]} {
  set channel [open $::env(ECO_FREE_PINS)]
  foreach pin [split [string trim [read $channel]] \n] {
    if {$pin eq ""} continue
    set cut [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$cut - 1}]]]
    if {$inst eq "NULL"} { error "ECO_FREE_PINS names $pin, whose cell is not in the block" }
    set iterm [$inst findITerm [string range $pin [expr {$cut + 1}] end]]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { error "ECO_FREE_PINS names $pin, which is on no net" }
    set net [$iterm getNet]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr freed
      puts "eco_route: [$net getName] loses its wires for the access of pin $pin"
    }
  }
  close $channel
}
proc unrouted_nets {block} {
  set count 0
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND} && [$net getITermCount] + [$net getBTermCount] > 1 \
          && [$net getWire] eq "NULL"} { incr count }
  }
  return $count
}
set unrouted [unrouted_nets $block]
puts "eco_route: $unrouted nets without wires, $freed of them freed for pin access"

# An ECO that changed no net leaves nothing to route, and the database stays as the edits left it.
if {$unrouted == 0} {
  set channel [open $::env(ECO_REPORT) w]
  puts $channel "detailed route of the ECO: no net without wires, nothing routed"
  close $channel
  write_db $::env(ECO_OUT_DB)
  exit
}

# The routed database records the access points that its router chose and each cell's index into
# them, and a new or resized cell has none. With that mixed record the router crashed while writing
# its access points back (dbITerm::setAccessPoint), so the record is cleared and pin access is
# computed anew for every cell.
set masters [dict create]
set largest -1
foreach inst [$block getInsts] {
  set largest [expr {max($largest, [$inst getPinAccessIdx])}]
  dict set masters [[$inst getMaster] getName] [$inst getMaster]
  $inst setPinAccessIdx -1
}
dict for {name master} $masters {
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      for {set index 0} {$index <= $largest} {incr index} { $mpin clearPinAccess $index }
    }
  }
}
set points [$block getAccessPoints]
foreach point $points { odb::dbAccessPoint_destroy $point }
puts "eco_route: pin access cleared (indices up to $largest, [dict size $masters] masters, [llength $points] access points)"

set started [clock seconds]
set_routing_layers -signal M2-M7 -clock M4-M7
detailed_route -output_drc $::env(ECO_DRC_REPORT) -droute_end_iter 64 -verbose 1
set minutes [expr {([clock seconds] - $started) / 60.0}]

if {![file exists $::env(ECO_DRC_REPORT)]} { error "the router wrote no violation report" }
set channel [open $::env(ECO_DRC_REPORT)]
set violations [llength [regexp -all -inline -line {^\s*violation type} [read $channel]]]
close $channel
set unrouted [unrouted_nets $block]
set channel [open $::env(ECO_REPORT) w]
puts $channel "detailed route of the ECO on the whole database, every net ordinary: [format %.1f $minutes] minutes\
  on $::env(ECO_ROUTE_THREADS) threads, $violations violations, $unrouted nets with pins left without wires,\
  $freed nets freed for pin access"
close $channel
puts "eco_route: [format %.1f $minutes] minutes, $violations violations, $unrouted nets left without wires"
if {$violations > 0 || $unrouted > 0} {
  write_db $::env(ECO_OUT_DB).failed
  error "the ECO route left $violations violations and $unrouted unrouted nets (database in $::env(ECO_OUT_DB).failed)"
}
write_db $::env(ECO_OUT_DB)
