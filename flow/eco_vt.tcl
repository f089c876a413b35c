source flow/kit.tcl
set out $::env(BUILD_DIR)
set_thread_count 8

# Last ECO step, on the routed database after the ECO route: slew that the route left over the limit
# is repaired by threshold swaps in place, which need no routing. The kit's L, R and SL flavours of a
# cell have the same outline and pins and differ only in their implant layers, so a swap leaves every
# wire as it is, and the extraction of the routed database stays exact for the swapped one.
#
# Why the step exists: flow/eco.tcl repairs slew with the extracted parasitics of the unchanged nets,
# but the nets that its buffers create get no estimate there (EST-0027: wire load models, which the
# kit does not have), so a net behind a new buffer reads faster than it is routed. On the rebuild
# closure of A0 the route then left 2 pins over 160 ps (168.95 ps at place21047/A, behind a BUFx2).
#
# Each pin whose slew at the slow corner comes within 5% of the limit has its net's driver swapped to
# the next faster flavour (R to L, L to SL), a round at a time, until none is left or no driver can be
# swapped. Drivers of clock nets are left alone. The step does not fail: it reports what is left, and
# the sign-off electrical check judges it. Settings: BUILD_DIR, and ECO_SDC for a later revision's
# constraints; it reads $out/eco.odb and the parasitics that flow/extract.tcl wrote from it to
# $out/eco_final.spef, and writes $out/eco_vt.odb and $out/eco_vt.rpt.

source $platform/liberty_suppressions.tcl
set corners {ss ff}
define_corners {*}$corners
foreach corner $corners {
  set files [concat [liberty_files [string toupper $corner] {LVT RVT SLVT}] $memory_liberty]
  foreach file $files { read_liberty -corner $corner $file }
}
read_db $out/eco.odb
set db [ord::get_db]
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc constraints/becrux_tme_func.sdc
if {[info exists ::env(ECO_SDC)]} {
  foreach file $::env(ECO_SDC) { read_sdc $file }
}
foreach corner $corners { read_spef -corner $corner $out/eco_final.spef }

set margin 0.05
set limit [sta::max_slew_check_limit]
if {$limit <= 0} { error "no slew limit is set" }
set target [expr {(1 - $margin) * $limit}]

set report $out/eco_vt.rpt
set channel [open $report w]
puts $channel "threshold swaps after the ECO route: limit [format %.1f $limit] ps, target [format %.1f $target] ps\
  at the slow corner"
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

# Pins over the target: the limit is lowered to the target for the listing only.
proc pins_over {target limit} {
  set_max_transition $target [current_design]
  set file [file tempfile name]
  close $file
  report_check_types -max_slew -violators -scenes ss -digits 2 > $name
  set_max_transition $limit [current_design]
  set channel [open $name]
  set pins {}
  foreach line [split [read $channel] \n] {
    if {[regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-[0-9.]+) \(VIOLATED\)$} $line -> pin limit_read slew slack]} {
      lappend pins $pin $slew
    } elseif {[regexp {VIOLATED} $line]} {
      error "unparsed line of the slew report: $line"
    }
  }
  close $channel
  file delete $name
  return $pins
}

proc faster_master {master} {
  global db
  set name [$master getName]
  foreach {from to} {_ASAP7_75t_R _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_SL} {
    if {[string match *$from $name]} {
      set twin [$db findMaster [string range $name 0 end-[string length $from]]$to]
      if {$twin ne "NULL" && [$twin getWidth] == [$master getWidth] && [$twin getHeight] == [$master getHeight]} {
        return $twin
      }
      return NULL
    }
  }
  return NULL
}

set swaps {}
set stuck [dict create]
for {set round 1} {$round <= 4} {incr round} {
  set over [pins_over $target $limit]
  if {$over eq {}} break
  set drivers [dict create]
  foreach {pin slew} $over {
    set sta_pin [get_pins $pin]
    set net [get_nets -of_objects $sta_pin]
    set driver [get_pins -of_objects $net -filter "direction==output"]
    if {[llength $driver] != 1} { dict set stuck $pin "[llength $driver] drivers"; continue }
    # The database objects are taken from the timer's, not looked up by name: a name such as
    # refill_beat[170]$_DFF_P_ is escaped in the database (refill_beat\[170\]$_DFF_P_).
    set sta_inst [get_cells -of_objects $driver]
    set inst_name [get_full_name $sta_inst]
    set inst [sta::sta_to_db_inst $sta_inst]
    if {$inst eq "NULL"} { error "no cell $inst_name in the database" }
    set db_net [sta::sta_to_db_net $net]
    if {$db_net ne "NULL" && [$db_net getSigType] eq "CLOCK"} { dict set stuck $pin "clock net"; continue }
    dict set drivers $inst_name $inst
  }
  set swapped 0
  dict for {name inst} $drivers {
    set master [$inst getMaster]
    set twin [faster_master $master]
    if {$twin eq "NULL"} { dict set stuck $name "no faster flavour of [$master getName]"; continue }
    $inst swapMaster $twin
    lappend swaps "$name [$master getName] [$twin getName]"
    incr swapped
  }
  set channel [open $report a]
  puts $channel "\nround $round: [expr {[llength $over] / 2}] pins over the target, $swapped drivers swapped"
  close $channel
  if {$swapped == 0} break
}

set channel [open $report a]
puts $channel "\nswaps: [llength $swaps]"
foreach swap $swaps { puts $channel "  $swap" }
dict for {item reason} $stuck { puts $channel "  not swapped: $item ($reason)" }
set left [pins_over $target $limit]
puts $channel "pins over the target after the swaps: [expr {[llength $left] / 2}]"
foreach {pin slew} $left { puts $channel "  $pin $slew" }
close $channel
summary "after the swaps"

set over_limit [sta::max_slew_violation_count]
puts "eco_vt: [llength $swaps] threshold swaps, [expr {[llength $left] / 2}] pins over the target and\
  $over_limit over the limit left"
write_db $out/eco_vt.odb
