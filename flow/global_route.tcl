source flow/kit.tcl
set out $::env(BUILD_DIR)
set_thread_count 8

source $platform/liberty_suppressions.tcl
define_corners ss ff
foreach corner {ss ff} {
  foreach file [concat [liberty_files [string toupper $corner] {LVT RVT SLVT}] $memory_liberty] {
    read_liberty -corner $corner $file
  }
}
read_db $out/cts.odb
set block [ord::get_db_block]

source $platform/setRC.tcl
source flow/layer_rc.tcl
set ::clock_tree_built 1
read_sdc constraints/becrux_tme_func.sdc
set_dont_use $dont_use
set_dont_use *_ASAP7_75t_SL

# global route
# Signals stay on M2 to M7 and the clock above M3. M8 and M9 carry only the supply.
set_routing_layers -signal M2-M7 -clock M4-M7
# Crossing the memories, which block M1 to M4, leaves only M6 for horizontal wires, and the stock 25%
# derate overflowed there. The layers above M3 are derated by 10%.
set_global_routing_layer_adjustment M2-M3 0.25
set_global_routing_layer_adjustment M4-M7 0.1
global_route -congestion_iterations 50 -congestion_report_file $out/route_congestion.rpt -verbose

# The router stops on overflow by itself, and this holds the result to zero in case that changes.
set overflow 0
if {[file exists $out/route_congestion.rpt]} {
  set channel [open $out/route_congestion.rpt]
  set overflow [llength [regexp -all -inline -line {^violation type} [read $channel]]]
  close $channel
}
if {$overflow > 0} {
  error "global route left $overflow congested places, see $out/route_congestion.rpt"
}

proc summary {report title} {
  set channel [open $report a]
  puts $channel $title
  close $channel
  report_worst_slack -max >> $report
  report_tns -max >> $report
  report_worst_slack -min >> $report
  report_tns -min >> $report
}

estimate_parasitics -global_routing
set report $out/route_timing.rpt
file delete $report
summary $report "after global route"

# Slew and timing are repaired again on the routes' parasitics. Long wires that placement buffered
# with its own estimate broke the 160 ps limit at FF. The layers' RC are fitted to the extraction
# (flow/layer_rc.tcl), and the slew and capacitance limits are kept a fifth short, since a net's
# extracted slew came out up to 1.37 times its estimate here (runs/rc_estimate.rst). The cells that
# move are routed again.
repair_design -slew_margin 20 -cap_margin 20
unset_dont_use *_ASAP7_75t_SL
repair_timing -setup -repair_tns 100
set_dont_use *_ASAP7_75t_SL
unset_dont_use {HB*_ASAP7_75t_L HB*_ASAP7_75t_R}
repair_timing -hold -hold_margin 10
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $out/route_congestion_incremental.rpt
estimate_parasitics -global_routing
summary $report "after repair on global routes"

# antennas
# The kit states no antenna rules and has no diode cell, so this finds nothing and could only
# repair by changing layers.
check_antennas -report_file $out/route_antenna.rpt

# the repair cells join the supply nets
global_connect

write_db $out/groute.odb
