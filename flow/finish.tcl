source flow/kit.tcl
set out $::env(BUILD_DIR)
set_thread_count 8

read_db $out/eco_hold.odb
set block [ord::get_db_block]

# fill
# Plain fillers only, since decap cells placed after routing can break spacing to the wires. Each
# threshold flavour has its own implant layer, and the placer fills beside a cell with its own flavour.
set fillers {}
foreach flavour {L R SL} {
  lappend fillers FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
filler_placement $fillers
global_connect
check_placement -verbose

write_db $out/final.odb
write_def $out/final.def
write_verilog -remove_cells [concat $fillers TAPCELL_ASAP7_75t_L] $out/final.v

# The GDS is streamed from the DEF with the kit's cell layouts. The memories have no layout and stay
# empty cells of their LEF's name.
set lef_files [concat [list $tech_lef] $cell_lef $memory_lef]
set gds_files [lmap flavour {L R SL} {expr {"$platform/gds/asap7sc7p5t_28_${flavour}_220121a.gds"}}]
exec $::env(PYTHON_EXE) flow/stream_gds.py $platform/KLayout/asap7.lyt $out/final.def becrux_tme \
  $out/final.gds [join $lef_files ,] [join $gds_files ,] >@ stdout 2>@ stderr

# parasitics for the reports and the views, extracted once the database is written
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/final.spef
