source flow/kit.tcl
set corner $::env(CORNER)
set mode $::env(MODE)
set stage $::env(STAGE)
set out $::env(BUILD_DIR)

source $platform/liberty_suppressions.tcl
foreach file [concat [liberty_files $corner {LVT RVT SLVT}] $memory_liberty] {
  read_liberty $file
}
read_db $out/$stage.odb

source $platform/setRC.tcl
source flow/layer_rc.tcl
set_wire_rc -clock -layer M5
if {[file exists $out/$stage.spef]} {
  read_spef $out/$stage.spef
} else {
  estimate_parasitics -placement
}
# The constraints come after the parasitics, as sign-off reads them: their port delays count from
# the register nearest the mean clock arrival, chosen as they are read. Read before the parasitics,
# they chose registers clocked 10.2 ps (functional mode) and 7.5 ps (shift mode) earlier at FF on the
# finished A0 of run rtl_repairs, and the worst hold there read -2.19 and -6.52 ps, against +5.24 and
# +1.00 ps in sign-off's order.
set ::clock_tree_built 1
read_sdc constraints/becrux_tme_$mode.sdc

set report $out/${stage}_timing_${mode}_$corner.rpt
set channel [open $report w]
puts $channel "$stage, $mode mode, $corner"
close $channel
report_worst_slack -max >> $report
report_tns -max >> $report
report_worst_slack -min >> $report
report_tns -min >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_checks -path_delay max -format full_clock_expanded -digits 1 >> $report
report_checks -path_delay min -format full_clock_expanded -digits 1 >> $report

# named paths of the plan, worst of each
if {$mode eq "func"} {
  set groups [list \
    "hit-and-clear loop" [list -through [get_nets select.*]] \
    "probe broadcast" [list -from [get_cells probe_ctrl.*] -to [get_cells lanes*]] \
    "key-bank read to hit register" [list -from [get_cells -filter "ref_name == fakeram_256x128" *] -to [get_cells lanes*hit*]] \
    "payload read to result register" [list -from [get_cells -filter "ref_name == fakeram7_256x256" *] -to [get_cells result.*]] \
    "AXI4-Lite outputs" [list -to [get_ports -filter "direction == output" s_axil_*]] \
    "AXI4-Lite inputs" [list -from [get_ports -filter "direction == input" s_axil_*]] \
    "reset to port gates" [list -from [get_cells *core_reset*] -to [get_ports {result_valid probe_ready post_ready m_axi_*valid m_axi_*ready}]]]
  foreach {title options} $groups {
    set channel [open $report a]
    puts $channel "\n$title"
    close $channel
    report_checks -path_delay min_max -format end -digits 1 {*}$options >> $report
  }
}
