source flow/kit.tcl
set out $::env(BUILD_DIR)
set views $::env(VIEWS_DIR)
set corner $::env(CORNER)
set_thread_count 8
file mkdir $views

# one corner a session, since with both loaded the fast view takes the slow clock-to-output
source $platform/liberty_suppressions.tcl
foreach file [concat [liberty_files $corner {LVT RVT SLVT}] $memory_liberty] {
  read_liberty $file
}
read_db $out/final.odb

# The timing model would count the ports' driving cell into every arc, so the views are written without
# it and the integrator's own drivers apply.
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {}
set ::clock_tree_built 1
read_sdc constraints/becrux_tme_func.sdc
read_spef $out/final.spef

write_timing_model -library_name becrux_tme_$corner -cell_name becrux_tme $views/becrux_tme_$corner.lib

if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views/becrux_tme.lef
  write_verilog -remove_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL TAPCELL_ASAP7_75t_L} $views/becrux_tme.v
  file copy -force $out/final.spef $views/becrux_tme.spef
  file copy -force $out/final.gds $views/becrux_tme.gds
}
