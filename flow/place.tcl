source flow/kit.tcl
set out $::env(BUILD_DIR)
set_thread_count 8

source $platform/liberty_suppressions.tcl
foreach file [concat [liberty_files SS {LVT RVT SLVT}] $memory_liberty] {
  read_liberty $file
}
read_db $out/pdn.odb
set block [ord::get_db_block]
set db [ord::get_db]

# scan flops
# Every plain flop takes its scan twin in place. The synchronizer flops have an asynchronous clear,
# which no ASAP7 scan flop has, so they stay as they are. Until scan.tcl stitches the chains in
# placement order, each scan input takes its own flop's output, so that none floats untimed.
set replaced 0
set kept {}
set scan_flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^DFF([HL])QNx(\d)_(.*)$} [$master getName] -> edge size suffix]} {
    if {[string match DFF* [$master getName]]} {
      lappend kept [$inst getName]
    }
    continue
  }
  set twin [$db findMaster SDF${edge}x${size}_$suffix]
  set name [$inst getName]
  set connections {}
  foreach pin {D CLK QN} {
    lappend connections $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $twin $name]
  foreach {pin net} $connections {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SI] connect [[$scan_flop findITerm QN] getNet]
  lappend scan_flops $scan_flop
  incr replaced
}
puts "scan flops: $replaced replaced, [llength $kept] kept ([join $kept {, }])"
global_connect

# parasitics and layers
source $platform/setRC.tcl
source flow/layer_rc.tcl
# M8 and M9 have no resistance in the kit's RC settings, which stops the grid analysis, so they take M7's.
set_layer_rc -layer M8 -resistance 1.25311e-02
set_layer_rc -layer M9 -resistance 1.25311e-02
set_routing_layers -signal M2-M7 -clock M4-M7

read_sdc constraints/becrux_tme_func.sdc
set_dont_use $dont_use
# SLVT is kept for timing repair after the clock tree, under its 25% cap.
set_dont_use *_ASAP7_75t_SL

# global placement
# The synthesis buffers go first, since the placer's own repair rebuilds the trees from the placement
# and took twice as long with them in.
remove_buffers
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_L
global_placement -timing_driven -density 0.55 -pad_left 1 -pad_right 1

# The scan enable joins after global placement. With its 14,000 loads in place, the placer's timing
# passes took twice as long. It stays unbuffered here, since the functional constraints hold it at 0.
set scan_enable [[$block findBTerm scan_en] getNet]
foreach flop $scan_flops {
  [$flop findITerm SE] connect $scan_enable
}

# port buffers at their pins
# The placer pulls each port buffer toward its logic, up to 130 um from the pin, and the wire on the
# port side of the buffer is one that repair never splits, since a port is no library pin. Each
# buffer goes to the point of the core nearest its pin, and repair_design buffers the wire behind it.
set core [$block getCoreArea]
set moved_buffers 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [llength [$net getITerms]] != 1} continue
  set buffer [[lindex [$net getITerms] 0] getInst]
  if {![regexp {^(input|output)\d+$} [$buffer getName]]} continue
  set pin [$bterm getBBox]
  set width [[$buffer getMaster] getWidth]
  set height [[$buffer getMaster] getHeight]
  set x [expr {min(max(([$pin xMin] + [$pin xMax] - $width) / 2, [$core xMin]), [$core xMax] - $width)}]
  set y [expr {min(max(([$pin yMin] + [$pin yMax] - $height) / 2, [$core yMin]), [$core yMax] - $height)}]
  $buffer setLocation $x $y
  incr moved_buffers
}
puts "port buffers placed at their pins: $moved_buffers"

# electrical repair and legalization
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose
global_connect

# timing at SS
estimate_parasitics -placement
set report $out/place_timing.rpt
report_worst_slack -max > $report
report_tns >> $report
report_worst_slack -min >> $report
set channel [open $report a]
puts $channel [format "design area %.0f um2" [expr {[rsz::design_area] * 1e12}]]
close $channel

# Every endpoint must be constrained. The forwarded clock's port is the one exception, as the clock itself.
check_setup -verbose -unconstrained_endpoints > $out/place_unconstrained.rpt
set channel [open $out/place_unconstrained.rpt]
set endpoints [lmap line [split [read $channel] "\n"] {
  expr {[string match "  *" $line] ? [string trim $line] : [continue]}
}]
close $channel
set clock_ports [lmap clock [all_clocks] {get_full_name [get_property $clock sources]}]
set unconstrained [lmap endpoint $endpoints {expr {$endpoint in $clock_ports ? [continue] : $endpoint}}]
if {[llength $unconstrained]} {
  error "[llength $unconstrained] unconstrained endpoints: [lrange $unconstrained 0 9]"
}

set paths $out/place_paths.rpt
close [open $paths w]
proc report_group {title args} {
  upvar paths paths
  set channel [open $paths a]
  puts $channel "\n$title"
  close $channel
  foreach value $args {
    if {![string match -* $value] && [llength $value] == 0} {
      set channel [open $paths a]
      puts $channel "no object matches"
      close $channel
      return
    }
  }
  report_checks -path_delay max -group_path_count 1 -format full_clock_expanded -fields {fanout capacitance} \
    -digits 1 {*}$args >> $paths
}
report_group "worst path"
report_group "hit-and-clear loop" -through [get_nets select.*]
report_group "probe broadcast" -from [get_cells probe_ctrl.*] -to [get_cells lanes*]
report_group "key-bank read to hit register" -from [get_cells -filter "ref_name == fakeram_256x128" *] \
  -to [get_cells lanes*hit*]
report_group "payload read to result register" -from [get_cells -filter "ref_name == fakeram7_256x256" *] \
  -to [get_cells result.*]

foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $out/place_grid_$net.rpt
}
write_db $out/place.odb
