source flow/kit.tcl
set corner $::env(CORNER)
set stage $::env(STAGE)
set out $::env(BUILD_DIR)

# one corner a session, as sign-off times them
source $platform/liberty_suppressions.tcl
foreach file [concat [liberty_files $corner {LVT RVT SLVT}] $memory_liberty] {
  read_liberty $file
}
read_db $out/$stage.odb
set block [ord::get_db_block]

source $platform/setRC.tcl
source flow/layer_rc.tcl
set_wire_rc -clock -layer M5
if {[file exists $out/$stage.spef]} {
  read_spef $out/$stage.spef
} else {
  estimate_parasitics -placement
}
# the constraints after the parasitics, as sign-off reads them (see flow/report_timing.tcl)
set ::clock_tree_built 1
read_sdc constraints/becrux_tme_func.sdc

proc arrival {pin} {
  return [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2}]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

set memories {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend memories [$inst getName]
  }
}

# registers of each clock
set report [open $out/${stage}_clock_$corner.rpt w]
puts $report "clock tree after $stage at $corner\n"
puts $report [format "%-10s %9s %9s %9s %9s %9s %9s" clock registers first mean last spread slew]
# Registers of clk_lite also see clk through the divider's gate, and count only as clk_lite. Clock
# gates are no registers here.
set lite_pins [all_registers -clock clk_lite -clock_pins]
set means {}
foreach clock {clk clk_lite} {
  set arrivals {}
  set slew 0.0
  foreach pin [all_registers -clock $clock -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_name $cell] in $memories || [string match ICG* [get_property $cell ref_name]] ||
        ($clock eq "clk" && $pin in $lite_pins)} {
      continue
    }
    lappend arrivals [arrival $pin]
    set slew [expr {max($slew, [get_property $pin slew_max])}]
  }
  set first [tcl::mathfunc::min {*}$arrivals]
  set last [tcl::mathfunc::max {*}$arrivals]
  dict set means $clock [mean $arrivals]
  puts $report [format "%-10s %9d %9.1f %9.1f %9.1f %9.1f %9.1f" $clock [llength $arrivals] $first \
    [dict get $means $clock] $last [expr {$last - $first}] $slew]
}

# memories and the forwarded clock
puts $report "\n[format "%-40s %9s %9s %9s" leaf arrival lead slew]"
foreach name $memories {
  set pin [get_pins $name/clk]
  set time [arrival $pin]
  puts $report [format "%-40s %9.1f %9.1f %9.1f" $name $time [expr {[dict get $means clk] - $time}] \
    [get_property $pin slew_max]]
}
set forwarded [sta::find_pin s_axil_aclk]
set forwarded_time [arrival $forwarded]
puts $report [format "%-40s %9.1f %9.1f %9.1f" "s_axil_aclk (against clk_lite)" $forwarded_time \
  [expr {[dict get $means clk_lite] - $forwarded_time}] [get_property [get_ports s_axil_aclk] slew_max]]

# registers on port paths
source flow/port_registers.tcl

# Each interface is held to the larger of 5% of its period and 30 ps from the mean arrival, and the
# AXI4-Lite registers to the same window around the forwarded clock pin.
puts $report "\n[format "%-10s %9s %9s %9s %9s" ports registers earliest latest window]"
foreach {prefix clock reference period} [list probe_ clk mean 1176 result_ clk mean 1176 post_ clk mean 1176 \
    m_axi_ clk mean 1176 s_axil_ clk_lite pin 2352] {
  set registers {}
  foreach port [get_ports -filter "name != s_axil_aclk && name != s_axil_aresetn" ${prefix}*] {
    lappend registers {*}[port_registers $port]
  }
  set center [expr {$reference eq "pin" ? $forwarded_time : [dict get $means $clock]}]
  set offsets {}
  foreach register [lsort -unique $registers] {
    lappend offsets [expr {[arrival [get_pins $register/CLK]] - $center}]
  }
  set window [expr {max(0.05 * $period, 30.0)}]
  puts $report [format "%-10s %9d %9.1f %9.1f %9.1f" $prefix [llength $offsets] [tcl::mathfunc::min {*}$offsets] \
    [tcl::mathfunc::max {*}$offsets] $window]
}

puts $report ""
close $report
report_clock_skew >> $out/${stage}_clock_$corner.rpt
