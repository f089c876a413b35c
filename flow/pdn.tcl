source flow/kit.tcl
set out $::env(BUILD_DIR)
set_thread_count 8

read_db $out/floorplan.odb

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
# M8 and M9 carry power only. pdngen starts each pattern with VSS, so the VSS straps are centred at
# 9.54 + 10k um from the die origin and the VDD straps 5 um further, and each bump pad covers two
# straps of its net. pdngen builds no stack from M5 to M8 across the M6 straps, so narrow
# M7 straps under the M9 straps carry M6 up to M8.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
foreach layer {M5 M6} {
  lassign [dict get $supply_straps $layer] width pitch offset
  add_pdn_stripe -grid core -layer $layer -width $width -spacing [expr {$pitch / 2 - $width}] -pitch $pitch \
    -offset $offset
}
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 4.456 -pitch 10.0 -offset 9.728
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 3.0 -pitch 10.0 -offset 9.0
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 3.0 -pitch 10.0 -offset 9.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The stock via arrays break the V6 spacing rule and fail the GDS check of the M8 to M9 vias, so their
# cuts are spread.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# memories
# Their supply pins are M4 bars across the whole macro, reached from the M5 straps that pass over them.
define_pdn_grid -name memories -voltage_domains CORE -macro -cells {fakeram_256x128 fakeram7_256x256 fakeram7_64x256} \
  -orient {R0 MY MX R180} -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid memories -layers {M4 M5}

pdngen

# M8 and M9 have no resistance in the kit's RC settings, which stops the grid analysis, so they take M7's.
set_layer_rc -layer M8 -resistance 1.25311e-02
set_layer_rc -layer M9 -resistance 1.25311e-02

foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $out/grid_$net.rpt
}

write_db $out/pdn.odb
