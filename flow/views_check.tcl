source flow/kit.tcl
set views $::env(VIEWS_DIR)
set corner $::env(CORNER)
sta::set_thread_count 4
suppress_msg 1212
set faults {}

# SDC read back
# A fresh OpenSTA on the written netlist and parasitics must read the hand-off SDC without a warning
# and without the installed sign-off file, and give the worst slacks of the project SDC.
if {[info exists ::env(MODE)]} {
  set mode $::env(MODE)
  set sdc becrux_tme_${mode}_$corner.sdc
  foreach file [concat [liberty_files $corner {LVT RVT SLVT}] $memory_liberty] {
    read_liberty $file
  }
  read_verilog $views/becrux_tme.v
  link_design becrux_tme
  log_begin $views/logs/read_${mode}_$corner.log
  read_sdc $views/$sdc
  log_end
  read_spef $views/becrux_tme_$corner.spef

  set channel [open $views/logs/read_${mode}_$corner.log]
  foreach line [split [read $channel] "\n"] {
    if {[regexp {^(Warning|Error)} $line]} { lappend faults $line }
  }
  close $channel
  if {[info commands at_mean_arrival] ne ""} { lappend faults "the SDC loads the installed sign-off file" }

  set setup [sta::format_time [sta::worst_slack_cmd max] 3]
  set hold [sta::format_time [sta::worst_slack_cmd min] 3]
  set channel [open $views/logs/slack_${mode}_$corner.txt]
  lassign [read $channel] project_setup project_hold
  close $channel
  if {$setup ne $project_setup || $hold ne $project_hold} {
    lappend faults "setup $setup ps and hold $hold ps, not $project_setup ps and $project_hold ps"
  }

  if {[llength $faults]} {
    puts "FAIL $sdc: [join $faults {; }]"
    exit 1
  }
  puts "PASS $sdc: setup $setup ps, hold $hold ps on the written netlist, as with the project SDC"
  exit
}

# timing model
set library becrux_tme_$corner.lib
read_liberty $views/$library

# Delays and transitions must be positive and every value under 1e6. Setup and hold values may be
# negative, since the clock reaches the registers well after the clk pin, and are only summarized.
set channel [open $views/$library]
set pin ""
set kind ""
set type ""
set pins {}
set timed {}
set checks {}
set tables 0
while {[gets $channel line] >= 0} {
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
    lappend pins $pin
    continue
  }
  if {[regexp {^\s*related_pin : "([^"]+)"} $line -> related]} {
    dict set timed $pin 1
    dict set timed $related 1
    continue
  }
  if {[regexp {^\s*timing_type : (\w+)} $line -> type]} continue
  if {[regexp {^\s*(\w+)\(\w+\) \{} $line -> kind]} continue
  if {![regexp {^\s*values\("([^"]*)"\)} $line -> numbers]} continue
  incr tables
  foreach value [split $numbers ,] {
    set value [string trim $value]
    if {![string is double -strict $value] || abs($value) >= 1e6 ||
        ($value < 0 && $kind in {cell_rise cell_fall rise_transition fall_transition})} {
      lappend faults "$pin $kind ($type) $value"
    } elseif {[string match *_constraint $kind]} {
      dict lappend checks $type $value
    }
  }
}
close $channel
puts "$library: $tables tables"
dict for {type values} $checks {
  set values [lsort -real $values]
  puts [format "%s: %d values from %.1f to %.1f ps" $type [llength $values] [lindex $values 0] [lindex $values end]]
}

# ports without an arc, by bus
set untimed {}
foreach name $pins {
  if {$name in {VDD VSS} || [dict exists $timed $name]} continue
  regsub {\[\d+\]$} $name {} bus
  dict incr untimed $bus
}
dict for {bus bits} $untimed {
  puts [expr {$bits == 1 ? "no arc: [lsearch -inline -glob $pins $bus*]" : "no arc: $bus, $bits bits"}]
}

# forwarded clock
# The block in a wrapper, with its forwarded clock generated from clk as a chip would, must see the
# latency that the block measured. STA counts the pin's capacitance, the block's own wire, as load.
set channel [open $views/logs/forwarded_clock_$corner.txt]
lassign [read $channel] rise fall
close $channel
set wrapper $views/logs/forwarded_clock_$corner.v
set channel [open $wrapper w]
puts $channel [join [list "module forwarded_clock (clk, aclk);" "  input clk;" "  output aclk;" \
  "  becrux_tme block (.clk(clk), .s_axil_aclk(aclk));" "endmodule"] "\n"]
close $channel
read_verilog $wrapper
link_design forwarded_clock
create_clock -name clk -period 1176 [get_ports clk]
create_generated_clock -name s_axil_aclk -source [get_ports clk] -edges {1 2 5} [get_pins block/s_axil_aclk]
set_propagated_clock [all_clocks]
sta::worst_slack_cmd max
set clock [sta::find_clock s_axil_aclk]
set pin [get_pins block/s_axil_aclk]
set seen_rise [expr {[get_property $pin arrival_max_rise] - [sta::time_sta_ui [$clock time rise]]}]
set seen_fall [expr {[get_property $pin arrival_max_fall] - [sta::time_sta_ui [$clock time fall]]}]
set seen [format "s_axil_aclk at the block pin rises %.1f ps and falls %.1f ps after clk" $seen_rise $seen_fall]
puts [format "%s (measured in the block: %.1f and %.1f ps)" $seen $rise $fall]
if {abs($seen_rise - $rise) > 0.5 || abs($seen_fall - $fall) > 0.5} {
  lappend faults $seen
}

if {[llength $faults]} {
  puts "FAIL $library: [join [lrange $faults 0 19] {; }]"
  exit 1
}
puts [format "PASS %s: no delay or transition negative, no value over 1e6, s_axil_aclk %.1f ps (rise)\
 and %.1f ps (fall) after clk" $library $rise $fall]
