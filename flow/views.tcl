source flow/kit.tcl
set out $::env(BUILD_DIR)
set views $::env(VIEWS_DIR)
set corner $::env(CORNER)
set_thread_count 4
file mkdir $views/logs

# B0 reads its own constraints after those of A0
set eco_sdc {}
if {[info exists ::env(ECO_SDC)]} { set eco_sdc $::env(ECO_SDC) }

# one corner a run, since with both loaded the fast view takes the slow clock-to-output
source $platform/liberty_suppressions.tcl
foreach file [concat [liberty_files $corner {LVT RVT SLVT}] $memory_liberty] {
  read_liberty $file
}
read_db $out/final.odb
set ::clock_tree_built 1

# hand-off SDC of one mode
# The port delays count from the register nearest the mean clock arrival, which at_mean_arrival of the
# installed sign-off file picks as the SDC is read, at each corner on its own. The hand-off SDC names
# that register instead, so it reads without that file, and each corner gets a file of its own.
if {[info exists ::env(MODE)]} {
  set mode $::env(MODE)
  set sources [concat [list constraints/becrux_tme_$mode.sdc] $eco_sdc]
  # the parasitics first, so that the register is the one that sign-off's order picks
  read_spef $out/final.spef
  foreach file $sources {
    read_sdc $file
  }

  set lines [list "# written by flow/views.tcl from [join $sources { and }] for the $corner corner"]
  foreach file $sources {
    if {$file ne [lindex $sources 0]} { lappend lines "" }
    set channel [open $file]
    foreach line [split [string trimright [read $channel] "\n"] "\n"] {
      if {$line eq "source /opt/signoff/sdc.tcl"} {
        lappend lines "# Every clock is propagated, and the port delays count from the register that was"
        lappend lines "# nearest the mean arrival of their clock at $corner."
        lappend lines "set_propagated_clock \[all_clocks\]"
        continue
      }
      while {[regexp {\[at_mean_arrival (\w+)\]} $line call clock]} {
        lassign [at_mean_arrival $clock] -> name -> pin
        set reference "\[list -clock $name -reference_pin \[get_pins {[get_full_name $pin]}\]\]"
        set line [string map [list $call $reference] $line]
        puts "$mode at $corner: port delays of $name count from [get_full_name $pin]"
      }
      lappend lines $line
    }
    close $channel
  }
  set text [join $lines "\n"]
  if {[regexp {/opt/signoff|mean_arrival|mean_clock_arrival} $text]} {
    error "the hand-off SDC still calls the installed sign-off file"
  }
  set channel [open $views/becrux_tme_${mode}_$corner.sdc w]
  puts $channel $text
  close $channel

  # figures of the project SDC, for the read-back on the written netlist
  set setup [sta::format_time [sta::worst_slack_cmd max] 3]
  set hold [sta::format_time [sta::worst_slack_cmd min] 3]
  set channel [open $views/logs/slack_${mode}_$corner.txt w]
  puts $channel "$setup $hold"
  close $channel
  puts "$mode at $corner: setup $setup ps, hold $hold ps with [join $sources { and }]"
  exit
}

# timing model
# The timing model would count the ports' driving cell into every arc, so the views are written
# without it and the integrator's own drivers apply. The model sets no port load either, so the
# forwarded clock below is measured at the load of the block's own wire, as the model's tables assume.
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {}
rename set_load sdc_set_load
proc set_load {args} {}
read_spef $out/final.spef
foreach file [concat [list constraints/becrux_tme_func.sdc] $eco_sdc] {
  read_sdc $file
}

# forwarded clock
# The model relates s_axil_aclk to itself, with tables that are negative or unset, because the clock
# is generated on that port. Its arc is written from clk instead, with the latency that STA gives
# here, without derates as in the rest of the model.
unset_timing_derate
sta::worst_slack_cmd max
sta::worst_slack_cmd min
set forwarded [sta::find_clock s_axil_aclk]
set vertex [lindex [[sta::find_pin s_axil_aclk] vertices] 0]
set latency {}
foreach edge {rise fall} mark {^ v} {
  foreach side {min max} {
    set paths [$vertex path_iterator $edge $side]
    while {[$paths has_next]} {
      set path [$paths next]
      set found [regexp {^\S+ \S+ \S+ s_axil_aclk (\S) \(clock prop\)} [$path tag] -> seen]
      if {$found && $seen eq $mark} {
        set time [expr {[$path arrival] - [$forwarded time $edge]}]
        dict set latency $edge $side [sta::time_sta_ui $time]
      }
    }
    $paths finish
  }
}
foreach edge {rise fall} {
  foreach side {min max} {
    if {![dict exists $latency $edge $side]} { error "s_axil_aclk has no $side $edge arrival from clk" }
  }
}

set library $views/becrux_tme_$corner.lib
write_timing_model -library_name becrux_tme_$corner -cell_name becrux_tme $library

set channel [open $library]
set text [read $channel]
close $channel
set start [string first "    pin(\"s_axil_aclk\") \{\n" $text]
set end [string first "\n    \}\n" $text $start]
if {$start < 0 || $end < 0} { error "the timing model has no s_axil_aclk pin" }
set group [string range $text $start [expr {$end + 6}]]
regexp {capacitance : ([0-9.]+);} $group -> own_load

# Each table of the port is the driver's delay against load, offset by the model's delay at the load
# of the block's own wire. A finite table gives the shape, and the measured latency replaces the offset.
proc at_load {index values load} {
  set i [expr {$load <= [lindex $index 1] ? 0 : [llength $index] - 2}]
  for {set j 0} {$j < [llength $index] - 1} {incr j} {
    if {$load >= [lindex $index $j] && $load <= [lindex $index $j+1]} { set i $j }
  }
  lassign [lrange $index $i $i+1] x0 x1
  lassign [lrange $values $i $i+1] y0 y1
  return [expr {$y0 + ($y1 - $y0) * ($load - $x0) / ($x1 - $x0)}]
}

set tables {}
set pattern {(cell_rise|cell_fall|rise_transition|fall_transition)\((\w+)\) \{\s*index_1\("([^"]*)"\);\s*values\("([^"]*)"\);}
foreach {- kind template index values} [regexp -all -inline $pattern $group] {
  set index [lmap value [split $index ,] { string trim $value }]
  set values [lmap value [split $values ,] { string trim $value }]
  set unusable [lsearch -all -inline -not -regexp $values {^-?\d{1,6}\.\d+$}]
  if {[dict exists $tables $kind] || [llength $unusable]} continue
  dict set tables $kind [list $template $index $values]
}
foreach kind {cell_rise cell_fall rise_transition fall_transition} {
  if {![dict exists $tables $kind]} { error "no finite $kind table for s_axil_aclk in the timing model" }
}

set arc [list "    pin(\"s_axil_aclk\") \{" "      direction : output;" "      capacitance : $own_load;" \
  "      timing() \{" "        related_pin : \"clk\";" "        timing_sense : positive_unate;" \
  "        timing_type : combinational;"]
foreach kind {cell_rise rise_transition cell_fall fall_transition} edge {rise rise fall fall} {
  lassign [dict get $tables $kind] template index values
  if {[string match cell_* $kind]} {
    set offset [expr {[dict get $latency $edge max] - [at_load $index $values $own_load]}]
    set values [lmap value $values { format %.5f [expr {$value + $offset}] }]
  }
  lappend arc "        $kind\($template\) \{" "          index_1(\"[join $index {, }]\");" \
    "          values(\"[join $values ,]\");" "        \}"
}
lappend arc "      \}" "    \}"
set text [string replace $text $start [expr {$end + 6}] "[join $arc "\n"]\n"]
set comment "write_timing_model of becrux_tme at $corner, with the s_axil_aclk arc from clk by flow/views.tcl"
regsub {comment\s*: "";} $text "comment : \"$comment\";" text
set channel [open $library w]
puts -nonewline $channel $text
close $channel

set channel [open $views/logs/forwarded_clock_$corner.txt w]
puts $channel [list [dict get $latency rise max] [dict get $latency fall max]]
close $channel
puts [format "forwarded clock at %s: s_axil_aclk rises %.1f ps (early %.1f) and falls %.1f ps (early %.1f) after clk" \
  $corner {*}[lmap {edge side} {rise max rise min fall max fall min} { dict get $latency $edge $side }]]

# parasitics
# The kit has one set of extraction rules, so both corners take the flow's one extraction.
file copy -force $out/final.spef $views/becrux_tme_$corner.spef

# The die's rectangles, in microns, from its outline: horizontal slabs between the outline's corners,
# each cut at the outline's vertical edges.
proc die_rectangles {block} {
  set dbu [$block getDbUnitsPerMicron]
  set points [[$block getDieAreaPolygon] getPoints]
  set corners {}
  for {set i 0} {$i < [$points size]} {incr i} {
    set point [$points get $i]
    lappend corners [list [$point x] [$point y]]
  }
  set edges {}
  set ys {}
  foreach a $corners b [concat [lrange $corners 1 end] [lrange $corners 0 0]] {
    lassign $a xa ya
    lassign $b xb yb
    lappend ys $ya
    if {$xa == $xb && $ya != $yb} { lappend edges [list $xa [expr {min($ya, $yb)}] [expr {max($ya, $yb)}]] }
  }
  set ys [lsort -integer -unique $ys]
  set rectangles {}
  foreach low [lrange $ys 0 end-1] high [lrange $ys 1 end] {
    set xs {}
    foreach edge $edges {
      lassign $edge x bottom top
      if {$bottom <= $low && $top >= $high} { lappend xs $x }
    }
    foreach {left right} [lsort -integer $xs] {
      lappend rectangles [format "%g %g %g %g" [expr {$left / double($dbu)}] [expr {$low / double($dbu)}] \
        [expr {$right / double($dbu)}] [expr {$high / double($dbu)}]]
    }
  }
  return $rectangles
}

if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views/becrux_tme.lef
  # The abstract writer covers each occupied layer with the bounding box, which would close the notch
  # of the L to the integrator; each such obstruction becomes the rectangles of the die itself.
  set block [ord::get_db_block]
  set box [$block getDieArea]
  set dbu [$block getDbUnitsPerMicron]
  set whole [format "RECT %g %g %g %g ;" [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
  set pieces [die_rectangles $block]
  set channel [open $views/becrux_tme.lef]
  set lines [split [read $channel] "\n"]
  close $channel
  set written {}
  set replaced 0
  foreach line $lines {
    if {[regexp {^(\s*)RECT\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s*;\s*$} $line -> indent x1 y1 x2 y2]
        && [format "RECT %g %g %g %g ;" $x1 $y1 $x2 $y2] eq $whole} {
      foreach piece $pieces { lappend written "${indent}RECT $piece ;" }
      incr replaced
    } else {
      lappend written $line
    }
  }
  if {$replaced == 0} { error "the abstract LEF has no obstruction of the whole bounding box to replace" }
  set channel [open $views/becrux_tme.lef w]
  puts -nonewline $channel [join $written "\n"]
  close $channel
  puts "abstract LEF: $replaced obstructions of the bounding box written as [llength $pieces] rectangles of the die: [join $pieces {, }]"
  write_verilog -remove_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL TAPCELL_ASAP7_75t_L} $views/becrux_tme.v
  file copy -force $out/final.gds $views/becrux_tme.gds
}
