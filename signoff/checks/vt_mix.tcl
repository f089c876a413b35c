source flow/kit.tcl
source signoff/checks/read_design.tcl
set design [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "build/becrux_tme/final.odb"}]
set limit 25.0

read_design $design

# Fillers, taps and decaps are no logic, so they count on neither side.
set cells 0
set slvt 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP} || [string match DECAP* $name]} {
    continue
  }
  incr cells
  if {[string match *_ASAP7_75t_SL $name]} {
    incr slvt
  }
}

set share [expr {$cells ? 100.0 * $slvt / $cells : 0.0}]
puts [format "vt_mix: %d of %d cells are SLVT, %.2f%% (limit %.0f%%)" $slvt $cells $share $limit]
if {$cells == 0 || $share > $limit} {
  puts "vt_mix: FAIL"
  exit 1
}
puts "vt_mix: PASS"
