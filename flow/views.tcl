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
  file copy -force $out/final.spef $views/becrux_tme.spef
  file copy -force $out/final.gds $views/becrux_tme.gds
}
