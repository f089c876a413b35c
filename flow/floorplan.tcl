source flow/kit.tcl
set out $::env(BUILD_DIR)
set_thread_count 8

read_lef $tech_lef
foreach file [concat $cell_lef $memory_lef] {
  read_lef $file
}
read_verilog $out/synth.v
link_design becrux_tme

set db [ord::get_db]
set block [ord::get_db_block]

proc um {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc master_area {master} {
  return [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
}

# netlist size
set cells 0
set buffers 0
set cell_area 0.0
set buffer_area 0.0
set scan_area 0.0
set macros 0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    incr macros
    set macro_area [expr {$macro_area + [master_area $master]}]
    continue
  }
  incr cells
  set cell_area [expr {$cell_area + [master_area $master]}]
  if {[string match BUF* $name]} {
    incr buffers
    set buffer_area [expr {$buffer_area + [master_area $master]}]
  }
  # placement swaps these for their scan twins, so the outline is sized for the twins
  if {[regexp {^DFF([HL])QNx(\d)_(.*)$} $name -> edge size suffix]} {
    set twin [$db findMaster SDF${edge}x${size}_$suffix]
    set scan_area [expr {$scan_area + [master_area $twin] - [master_area $master]}]
  }
}
set channel [open $out/netlist_size.rpt w]
puts $channel [format "%-28s %8s %12s" "" cells area_um2]
puts $channel [format "%-28s %8d %12.1f" "standard cells" $cells $cell_area]
puts $channel [format "%-28s %8d %12.1f" "without buffers" [expr {$cells - $buffers}] [expr {$cell_area - $buffer_area}]]
puts $channel [format "%-28s %8s %12.1f" "scan twins, added" "" $scan_area]
puts $channel [format "%-28s %8d %12.1f" "memories" $macros $macro_area]
close $channel

# outline
# The block is a square less its northeast quarter. Its side was fixed at RTL freeze from the measured
# cell area at 52% utilization over the rows of the L, once placement has added its buffers, and the
# computation is kept to show how far the netlist has moved from it. The placed and stitched cell area
# of the recorded runs was 1.096 times the synthesized area with scan twins. The side is a whole number
# of double rows, so the notch corner lies on the row and site grid. The rows stop a double row inside
# the die, because pdngen drops the vias of a rail on the die edge and leaves the outer rows without
# supply.
set side 291.06
set utilization 0.52
set placement_growth 1.096
set inset 0.54
set target [expr {(($cell_area + $scan_area) * $placement_growth + $macro_area) / $utilization}]
set measured [expr {(4 * $inset + sqrt(4 * $inset * $inset + 3 * $target)) / 1.5}]
set measured [expr {round($measured / 0.54) * 54 / 100.0}]
set channel [open $out/netlist_size.rpt a]
puts $channel [format "side for 52%% utilization %.2f um, fixed side %.2f um" $measured $side]
close $channel
set half [expr {$side / 2}]
set low $inset
set high [expr {$side - $inset}]
set inner [expr {$half - $inset}]
set outline [list 0 0 $side 0 $side $half $half $half $half $side 0 $side]
set core [list $low $low $high $low $high $inner $inner $inner $inner $high $low $high]
initialize_floorplan -die_area $outline -core_area $core -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

# memories
set banks {}
set payloads {}
set stagings {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    fakeram_256x128 {
      regexp {lane\D*?(\d+)} [$inst getName] -> lane
      lappend banks [list $lane $inst]
    }
    fakeram7_256x256 { lappend payloads [list [$inst getName] $inst] }
    fakeram7_64x256 { lappend stagings [list [$inst getName] $inst] }
  }
}
set banks [lmap entry [lsort -integer -index 0 $banks] {lindex $entry 1}]
set payloads [lmap entry [lsort -dictionary -index 0 $payloads] {lindex $entry 1}]
set stagings [lmap entry [lsort -dictionary -index 0 $stagings] {lindex $entry 1}]
if {[llength $banks] != 8 || [llength $payloads] != 2 || [llength $stagings] != 2} {
  error "expected 8 key banks, 2 payload and 2 staging memories"
}

# place_macro moves each memory by less than a track so that its M4 pins lie on the M4 tracks.
proc place_memory {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
}

# Each key-bank pair faces a 14 um lane channel. The memories have their pins on the left edge in R0,
# with the read data in the lowest 37 um, so both rows turn their read pins toward the band between them.
# The strip of 20.52 um under the south row holds the AXI4-Lite logic beside its pins.
set margin 2.16
set bank_width 16.72
set bank_height 84.0
set lane_channel 14.0
set pair_gap 8.64
set north_y [expr {$side - $margin - $bank_height}]
set south_y 20.52
if {$north_y - $south_y - $bank_height < 74.0} {
  error "a side of $side um leaves less than 74 um between the bank rows"
}
set pair_x {}
foreach pair {0 1} {
  set x [expr {$margin + $pair * (2 * $bank_width + $lane_channel + $pair_gap)}]
  lappend pair_x $x
  place_memory [lindex $banks [expr {2 * $pair}]] $x $north_y MY
  place_memory [lindex $banks [expr {2 * $pair + 1}]] [expr {$x + $bank_width + $lane_channel}] $north_y R0
  place_memory [lindex $banks [expr {2 * $pair + 4}]] $x $south_y R180
  place_memory [lindex $banks [expr {2 * $pair + 5}]] [expr {$x + $bank_width + $lane_channel}] $south_y MX
}

# The payload pair stands against the notch's horizontal edge, its channel beside post ingress at the
# inner corner and its read pins at the top, toward the band.
set memory_width 33.25
set payload_x [expr {$half - 15.66}]
set payload_y [expr {$half - $margin - $bank_height}]
place_memory [lindex $payloads 0] $payload_x $payload_y R180
place_memory [lindex $payloads 1] [expr {$payload_x + $memory_width + $lane_channel}] $payload_y MX

# A payload and a staging memory are too tall together for the south arm, so the staging memories
# stand one above the other at its east edge, pins west and read pins meeting between them.
set staging_x [expr {$side - $margin - $memory_width}]
place_memory [lindex $stagings 0] $staging_x $margin MX
place_memory [lindex $stagings 1] $staging_x [expr {2 * $margin + 46.8}] R0

# keep-outs
# Soft blockages take the gaps between the bank pairs and every strip under 3 um between a memory and
# the core edge. The lane channels, the payload channel and the staging pin side stay open for hold cells.
proc soft_blockage {x1 y1 x2 y2} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set box [lmap value [list $x1 $y1 $x2 $y2] {expr {int(round($value * $dbu))}}]
  set blockage [odb::dbBlockage_create $block {*}$box]
  $blockage setSoft
}

set gap_x [expr {[lindex $pair_x 0] + 2 * $bank_width + $lane_channel}]
foreach y [list $north_y $south_y] {
  soft_blockage $gap_x $y [expr {$gap_x + $pair_gap}] [expr {$y + $bank_height}]
}
foreach inst [concat $banks $payloads $stagings] {
  lassign [lmap value [list xMin yMin xMax yMax] {um [[$inst getBBox] $value]}] x1 y1 x2 y2
  set east_edge [expr {$y1 >= $half ? $half : $side}]
  set north_edge [expr {$x1 >= $half ? $half : $side}]
  if {$x1 < 3.0} { soft_blockage 0 $y1 $x1 $y2 }
  if {$y1 < 3.0} { soft_blockage $x1 0 $x2 $y1 }
  if {$east_edge - $x2 < 3.0} { soft_blockage $x2 $y1 $east_edge $y2 }
  if {$north_edge - $y2 < 3.0} { soft_blockage $x1 $y2 $x2 $north_edge }
}

# rows and taps
# ASAP7 needs a tap within 30 um of every cell. The rows stop 1.08 um short of every memory, a hard
# halo for pin access and the vias of the straps.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x 1.08 -halo_width_y 1.08

# pins
# Each interface is spread over its span, bus bits in order, alternating between two layers on their
# tracks and clear of the supply straps on M5 and M6, whose offsets count from the core's corner.
proc free_tracks {layer from to} {
  global supply_straps
  set block [ord::get_db_block]
  set tech_layer [[[ord::get_db] getTech] findLayer $layer]
  set horizontal [expr {[$tech_layer getDirection] eq "HORIZONTAL"}]
  set grid [$block findTrackGrid $tech_layer]
  lassign [expr {$horizontal ? [$grid getGridPatternY 0] : [$grid getGridPatternX 0]}] origin count pitch
  set origin [um $origin]
  set pitch [um $pitch]
  set clearance [expr {[um [$tech_layer getWidth]] / 2 + [um [$tech_layer getSpacing]]}]
  set tracks {}
  for {set index [expr {int(ceil(($from - $origin) / $pitch))}]} {$origin + $index * $pitch <= $to} {incr index} {
    set track [expr {$origin + $index * $pitch}]
    if {[dict exists $supply_straps $layer]} {
      lassign [dict get $supply_straps $layer] width strap_pitch offset
      set step [expr {$strap_pitch / 2}]
      set phase [expr {fmod(fmod($track - $::low - $offset, $step) + $step, $step)}]
      if {$phase < $width + $clearance || $phase > $step - $clearance} {
        continue
      }
    }
    lappend tracks $track
  }
  return $tracks
}

proc place_edge_pins {ports edge from to layers} {
  set tech [[ord::get_db] getTech]
  set names [lsort -dictionary [lmap port $ports {get_full_name $port}]]
  set length 0.2
  foreach layer $layers index {0 1} {
    set members [lmap name $names position [lsearch -all $names *] {
      expr {$position % 2 == $index ? $name : [continue]}
    }]
    set tracks [free_tracks $layer $from $to]
    if {[llength $tracks] < [llength $members]} {
      error "$edge edge from $from to $to has [llength $tracks] free $layer tracks for [llength $members] pins"
    }
    set width [um [[$tech findLayer $layer] getWidth]]
    foreach name $members slot [lsearch -all $members *] {
      set track [lindex $tracks [expr {int(($slot + 0.5) * [llength $tracks] / [llength $members])}]]
      switch $edge {
        west { set location [list [expr {$length / 2}] $track]; set size [list $length $width] }
        notch { set location [list [expr {$::half - $length / 2}] $track]; set size [list $length $width] }
        south { set location [list $track [expr {$length / 2}]]; set size [list $width $length] }
      }
      place_pin -pin_name $name -layer $layer -location $location -pin_size $size -placed_status
    }
  }
}

set band_low [expr {$south_y + $bank_height}]
set band_high $north_y
set band_middle [expr {($band_low + $band_high) / 2}]
place_edge_pins [get_ports {result_*}] west $band_low $band_middle {M4 M6}
place_edge_pins [get_ports {probe_*}] west $band_middle $band_high {M4 M6}
place_edge_pins [get_ports {post_*}] notch $half $band_high {M4 M6}

# read channel west, toward the payloads, and the write channel east, under the staging memories
set read_ports [concat [get_ports {m_axi_ar*}] [get_ports {m_axi_r*}]]
set write_ports [concat [get_ports {m_axi_aw*}] [get_ports {m_axi_w*}] [get_ports {m_axi_b*}]]
set split [expr {$half + $half * [llength $read_ports] / ([llength $read_ports] + [llength $write_ports])}]
place_edge_pins $read_ports south $half $split {M5 M7}
place_edge_pins $write_ports south $split $side {M5 M7}

place_edge_pins [get_ports {scan_in* scan_en rst_n clk s_axil_aclk s_axil_aresetn}] south 0 24 {M5 M7}
place_edge_pins [get_ports {s_axil_aw* s_axil_w* s_axil_b* s_axil_araddr* s_axil_arvalid s_axil_arready s_axil_r*}] \
  south 24 [expr {$half - 16}] {M5 M7}
place_edge_pins [get_ports {scan_out*}] south [expr {$half - 16}] $half {M5 M7}

set channel [open $out/floorplan.rpt w]
set core_area [expr {($high - $low) ** 2 - ($high - $inner) ** 2}]
puts $channel [format "side %.2f um, core area %.1f um2" $side $core_area]
puts $channel [format "utilization %.1f%% synthesized, %.1f%% with the placement growth" \
  [expr {100 * ($cell_area + $scan_area + $macro_area) / $core_area}] \
  [expr {100 * (($cell_area + $scan_area) * $placement_growth + $macro_area) / $core_area}]]
puts $channel [format "band between the bank rows %.2f um" [expr {$north_y - $south_y - $bank_height}]]
close $channel

write_db $out/floorplan.odb
