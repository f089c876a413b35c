source flow/kit.tcl
source signoff/checks/read_design.tcl
set design $::env(CHECK_DB)

read_design $design
set block [ord::get_db_block]

set passed 0
set failed 0
proc verdict {item problems} {
  global passed failed
  if {[llength $problems] == 0} {
    puts "PASS $item"
    incr passed
  } else {
    puts "FAIL $item: [join [lrange $problems 0 9] {; }][expr {[llength $problems] > 10 ? " (and [expr {[llength $problems] - 10}] more)" : ""}]"
    incr failed
  }
}

proc um {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc polygon_points {polygon} {
  set vector [$polygon getPoints]
  set points {}
  for {set index 0} {$index < [$vector size]} {incr index} {
    lappend points [$vector get $index]
  }
  return $points
}

proc polygon_area {points} {
  set sum 0.0
  set count [llength $points]
  for {set index 0} {$index < $count} {incr index} {
    set a [lindex $points $index]
    set b [lindex $points [expr {($index + 1) % $count}]]
    set sum [expr {$sum + [um [$a getX]] * [um [$b getY]] - [um [$b getX]] * [um [$a getY]]}]
  }
  return [expr {abs($sum) / 2}]
}

# a box lies in the L when it lies in the square and outside the northeast quarter
proc in_outline {box side half} {
  lassign $box x1 y1 x2 y2
  if {$x1 < 0 || $y1 < 0 || $x2 > $side || $y2 > $side} {
    return 0
  }
  return [expr {$x2 <= $half || $y2 <= $half}]
}

proc box_um {box} {
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

proc overlap {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  return [expr {$ax1 < $bx2 && $bx1 < $ax2 && $ay1 < $by2 && $by1 < $ay2}]
}

# outline
set die [$block getDieArea]
set side [um [$die xMax]]
set half [expr {$side / 2}]
set problems {}
set die_points [lmap point [polygon_points [$block getDieAreaPolygon]] {list [um [$point getX]] [um [$point getY]]}]
set expected [list {0.0 0.0} [list $side 0.0] [list $side $half] [list $half $half] [list $half $side] [list 0.0 $side]]
foreach point $expected {
  if {[lsearch -exact $die_points $point] < 0} {
    lappend problems "the die has no corner at ($point)"
  }
}
if {[um [$die xMax]] != [um [$die yMax]] || [$die xMin] != 0 || [$die yMin] != 0} {
  lappend problems "the bounding box is not a square at the origin"
}
verdict "outline: an L, a square less its northeast quarter" $problems

# utilization
# Fillers are left out. The 52% target is the start, so its bounds hold only before the clock tree,
# and a finished design reports what the tree and the repairs added.
set core_area [polygon_area [polygon_points [$block getCoreAreaPolygon]]]
set used 0.0
set finished 0
set problems {}
foreach inst [$block getInsts] {
  set box [box_um [$inst getBBox]]
  lassign $box x1 y1 x2 y2
  if {[$inst isPlaced] && ![in_outline $box $side $half]} {
    lappend problems "[$inst getName] lies outside the L"
  }
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    continue
  }
  if {[string match clkbuf_* [$inst getName]]} {
    set finished 1
  }
  set used [expr {$used + ($x2 - $x1) * ($y2 - $y1)}]
}
set utilization [expr {100 * $used / $core_area}]
puts [format "utilization %.1f%% of %.0f um2%s" $utilization $core_area [expr {$finished ? ", after the clock tree" : ""}]]
if {!$finished && ($utilization < 51 || $utilization > 53)} {
  lappend problems [format "utilization %.1f%% is outside 51%% to 53%%" $utilization]
}
foreach row [$block getRows] {
  if {![in_outline [box_um [$row getBBox]] $side $half]} {
    lappend problems "row [$row getName] reaches into the notch"
  }
}
verdict "utilization: 51% to 53% over the rows of the L at placement, nothing in the notch" $problems

# memories
set banks {}
set payloads {}
set stagings {}
set macros {}
set problems {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  lappend macros $inst
  switch $master {
    fakeram_256x128 {
      if {[regexp {lane\D*?(\d+)} [$inst getName] -> lane]} {
        dict set banks $lane $inst
      } else {
        lappend problems "[$inst getName] names no lane"
      }
    }
    fakeram7_256x256 { lappend payloads $inst }
    fakeram7_64x256 { lappend stagings $inst }
    default { lappend problems "unexpected macro $master" }
  }
}
if {[dict size $banks] != 8 || [llength $payloads] != 2 || [llength $stagings] != 2} {
  lappend problems "expected 8 key banks, 2 payload and 2 staging memories"
}
foreach inst $macros {
  set box [box_um [$inst getBBox]]
  if {[$inst getOrient] ni {R0 MY MX R180}} {
    lappend problems "[$inst getName] is turned [$inst getOrient]"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend problems "[$inst getName] is not fixed"
  }
  if {![in_outline $box $side $half]} {
    lappend problems "[$inst getName] lies outside the L"
  }
  foreach other $macros {
    if {$other ne $inst && [overlap $box [box_um [$other getBBox]]]} {
      lappend problems "[$inst getName] overlaps [$other getName]"
    }
  }
}

# Pins sit on the left edge in R0, so MY and R180 put them on the right. Each pair faces its lane channel,
# lanes 0 to 3 on the north row with the read data low, lanes 4 to 7 on the south row flipped.
set channels {}
foreach pair {0 1 2 3} {
  set left [dict get $banks [expr {2 * $pair}]]
  set right [dict get $banks [expr {2 * $pair + 1}]]
  set north [expr {$pair < 2}]
  set expected [expr {$north ? {MY R0} : {R180 MX}}]
  if {[list [$left getOrient] [$right getOrient]] ne $expected} {
    lappend problems "lanes [expr {2 * $pair}] and [expr {2 * $pair + 1}] are [$left getOrient] and [$right getOrient], not $expected"
  }
  lassign [box_um [$left getBBox]] lx1 ly1 lx2 ly2
  lassign [box_um [$right getBBox]] rx1 ry1 rx2 ry2
  set gap [expr {$rx1 - $lx2}]
  if {$gap < 13.5 || $gap > 15.0} {
    lappend problems [format "the channel of lanes %d and %d is %.2f um" [expr {2 * $pair}] [expr {2 * $pair + 1}] $gap]
  }
  if {($north && $ly1 < $half) || (!$north && $ly2 > $half) || $lx2 > $half} {
    lappend problems "lanes [expr {2 * $pair}] and [expr {2 * $pair + 1}] are not in their row of the west arm"
  }
  lappend channels [list $lx2 [expr {min($ly1, $ry1)}] $rx1 [expr {max($ly2, $ry2)}]]
}
if {[llength $payloads] == 2} {
  lassign [box_um [[lindex $payloads 0] getBBox]] x1 y1 x2 y2
  lappend channels [list $x2 $y1 [um [[[lindex $payloads 1] getBBox] xMin]] $y2]
}
foreach inst $stagings {
  lassign [box_um [$inst getBBox]] x1 y1 x2 y2
  lappend channels [list [expr {$x1 - 3.0}] $y1 $x1 $y2]
}
foreach inst $stagings {
  lassign [box_um [$inst getBBox]] x1 y1 x2 y2
  if {$x1 < $half || $y2 > $half} {
    lappend problems "[$inst getName] is not in the south arm"
  }
}
foreach inst $payloads {
  lassign [box_um [$inst getBBox]] x1 y1 x2 y2
  if {$half - $y2 > 4.0} {
    lappend problems "[$inst getName] is not against the notch's horizontal edge"
  }
}
foreach inst $payloads expected {R180 MX} {
  if {[$inst getOrient] ne $expected} {
    lappend problems "[$inst getName] is [$inst getOrient], not $expected"
  }
}
foreach inst $stagings expected {MX R0} {
  lassign [box_um [$inst getBBox]] x1 y1 x2 y2
  if {$side - $x2 > 4.0} {
    lappend problems "[$inst getName] is not at the east edge"
  }
  if {[$inst getOrient] ne $expected} {
    lappend problems "[$inst getName] is [$inst getOrient], not $expected"
  }
}
verdict "memories: legal, fixed, no R90, bank pairs facing their lane channels" $problems

# keep-outs
set problems {}
set soft {}
foreach blockage [$block getBlockages] {
  set box [box_um [$blockage getBBox]]
  if {[$blockage isSoft]} {
    lappend soft $box
  }
  foreach channel $channels {
    if {[overlap $box $channel]} {
      lappend problems [format "a blockage covers the channel at x %.1f, y %.1f" [lindex $channel 0] [lindex $channel 1]]
    }
  }
}
foreach row {0 1} {
  set first [dict get $banks [expr {$row * 4 + 1}]]
  set second [dict get $banks [expr {$row * 4 + 2}]]
  lassign [box_um [$first getBBox]] x1 y1 x2 y2
  set between [list $x2 $y1 [um [[$second getBBox] xMin]] $y2]
  set west [list 0 $y1 [um [[[dict get $banks [expr {$row * 4}]] getBBox] xMin]] $y2]
  foreach {where box} [list "between the pairs of row $row" $between "at the west edge in row $row" $west] {
    set covered 0
    foreach blockage $soft {
      if {[overlap $box $blockage]} {
        set covered 1
      }
    }
    if {!$covered} {
      lappend problems "no soft blockage $where"
    }
  }
}
foreach row [$block getRows] {
  set box [box_um [$row getBBox]]
  foreach inst $macros {
    if {[overlap $box [box_um [$inst getBBox]]]} {
      lappend problems "row [$row getName] runs under [$inst getName]"
    }
  }
}
verdict "keep-outs: soft blockages between pairs and at the core edge, none in the channels" $problems

# pins
# strap shapes on the pin layers, to hold the pins clear of them
set straps {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] in {M4 M5 M6 M7}} {
        dict lappend straps [[$box getTechLayer] getName] [box_um $box]
      }
    }
  }
}
set band_low [lindex [box_um [[dict get $banks 4] getBBox]] 3]
set band_high [lindex [box_um [[dict get $banks 0] getBBox]] 1]
set problems {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set pins [$bterm getBPins]
  if {[llength $pins] == 0} {
    lappend problems "$name is not placed"
    continue
  }
  foreach pin $pins {
    foreach box [$pin getBoxes] {
      lassign [box_um $box] x1 y1 x2 y2
      set layer [[$box getTechLayer] getName]
      set center [expr {($y1 + $y2) / 2}]
      switch -glob $name {
        probe_* - result_* {
          set ok [expr {$x1 == 0 && $center > $band_low && $center < $band_high && $layer in {M4 M6}}]
          set where "the west edge in the band, on M4 or M6"
        }
        post_* {
          set ok [expr {abs($x2 - $half) < 0.001 && $y1 >= $half && $layer in {M4 M6}}]
          set where "the notch's vertical edge, on M4 or M6"
        }
        m_axi_* {
          set ok [expr {$y1 == 0 && $x1 >= $half && $layer in {M5 M7}}]
          set where "the south edge of the south arm, on M5 or M7"
        }
        default {
          set ok [expr {$y1 == 0 && $x2 <= $half && $layer in {M5 M7}}]
          set where "the south edge of the west arm, on M5 or M7"
        }
      }
      if {!$ok} {
        lappend problems [format "%s at (%.2f %.2f) on %s is not on %s" $name $x1 $y1 $layer $where]
      }
      set spacing [um [[$box getTechLayer] getSpacing]]
      set grown [list [expr {$x1 - $spacing}] [expr {$y1 - $spacing}] [expr {$x2 + $spacing}] [expr {$y2 + $spacing}]]
      foreach strap [expr {[dict exists $straps $layer] ? [dict get $straps $layer] : {}}] {
        if {[overlap $grown $strap]} {
          lappend problems "$name touches a supply strap on $layer"
          break
        }
      }
    }
  }
}
verdict "pins: each interface on its edge and layers, clear of the straps" $problems

# scan
proc driver_inst {net} {
  set driver [$net getFirstOutput]
  return [expr {$driver eq "NULL" ? "NULL" : [$driver getInst]}]
}

# walks back from a net through buffers and inverters to the cell that drives it
proc source_of {net} {
  while {[set inst [driver_inst $net]] ne "NULL"} {
    set master [[$inst getMaster] getName]
    if {![string match BUF* $master] && ![string match INV* $master] && ![string match HB* $master]} {
      return $inst
    }
    set net [[$inst findITerm A] getNet]
  }
  return $net
}

# the divider's gate or the clock port that a flop's clock comes from
proc clock_root {flop} {
  set source [source_of [[$flop findITerm CLK] getNet]]
  while {![catch {$source getMaster}] && [string match ICG* [[$source getMaster] getName]]} {
    if {[string match *clock_divider* [$source getName]]} {
      return [$source getName]
    }
    set source [source_of [[$source findITerm CLK] getNet]]
  }
  return [expr {[catch {$source getName} name] ? "unknown" : $name}]
}

set problems {}
set scan_flops {}
set scan_enable [[$block findBTerm scan_en] getNet]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDF* $master]} {
    lappend scan_flops $inst
    set enable [[$inst findITerm SE] getNet]
    if {$enable eq "NULL" || [source_of $enable] ne $scan_enable} {
      lappend problems "[$inst getName] has no scan enable from scan_en"
    }
  } elseif {[regexp {^DFF[HL]QN} $master]} {
    lappend problems "[$inst getName] is still a plain flop"
  }
}
verdict "scan flops: every flop with a scan twin is replaced and enabled from scan_en" $problems

set problems {}
set stitched 0
for {set chain 0} {$chain < 16} {incr chain} {
  set source [source_of [[$block findBTerm "scan_out\[$chain\]"] getNet]]
  if {![catch {$source getMaster}] && [string match SDF* [[$source getMaster] getName]]} {
    set stitched 1
  }
}
if {!$stitched} {
  puts "NOTE chains: no scan_out port is driven by a scan flop, so the chains are not stitched and their check did not run"
  verdict "chains: 16 balanced chains from scan_in to scan_out" {"the chain check did not run"}
} else {
  set seen {}
  set lengths {}
  set chain_lengths {}
  for {set chain 0} {$chain < 16} {incr chain} {
    set start [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    set length 0
    set roots {}
    while 1 {
      set source [source_of $net]
      if {$source eq $start} {
        break
      }
      if {[catch {$source getMaster}] || ![string match SDF* [[$source getMaster] getName]]} {
        lappend problems "chain $chain does not reach scan_in\[$chain\] through scan flops"
        break
      }
      if {[dict exists $seen [$source getName]]} {
        lappend problems "[$source getName] is in more than one chain"
        break
      }
      dict set seen [$source getName] $chain
      dict set roots [clock_root $source] 1
      incr length
      set net [[$source findITerm SI] getNet]
      if {$net eq "NULL"} {
        lappend problems "[$source getName] has no scan input"
        break
      }
    }
    lappend lengths $length
    if {[dict size $roots] > 1} {
      lappend problems "chain $chain mixes the clocks from [join [dict keys $roots] { and }]"
    }
    dict lappend chain_lengths [lindex [dict keys $roots] 0] $length
  }
  if {[dict size $seen] != [llength $scan_flops]} {
    lappend problems "[expr {[llength $scan_flops] - [dict size $seen]}] scan flops are in no chain"
  }
  foreach {root sizes} $chain_lengths {
    if {[tcl::mathfunc::max {*}$sizes] - [tcl::mathfunc::min {*}$sizes] > 1} {
      lappend problems "the chains clocked from $root range from [tcl::mathfunc::min {*}$sizes] to [tcl::mathfunc::max {*}$sizes] flops"
    }
  }
  puts "chain lengths: $lengths"
  verdict "chains: 16 balanced chains from scan_in to scan_out" $problems
}

# supplies
set problems {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      lappend problems "[$inst getName]/[[$iterm getMTerm] getName] is not on a [string tolower $type] net"
    }
  }
}
verdict "supplies: every supply pin on its net" $problems

# routing layers
# The placed database has no signal wires yet, so the settings, the pins and the special nets are held here.
set problems {}
foreach script [glob flow/*.tcl] {
  set channel [open $script]
  set text [read $channel]
  close $channel
  foreach {line layers} [regexp -all -inline -line {^\s*set_routing_layers\s+(.*)$} $text] {
    foreach {option range} $layers {
      if {![regexp {^M([2-7])-M([2-7])$} $range]} {
        lappend problems "[file tail $script] routes $option on $range"
      }
    }
  }
}
set mesh {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  if {[$net getSigType] ni {POWER GROUND}} {
    lappend problems "special net [$net getName] is not a supply"
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        dict set mesh [[$box getTechLayer] getName] 1
      }
    }
  }
}
foreach layer {M8 M9} {
  if {![dict exists $mesh $layer]} {
    lappend problems "no supply mesh on $layer"
  }
}
verdict "routing layers: signals on M2 to M7, M8 and M9 for the supplies only" $problems

puts "$passed passed, $failed failed"
exit [expr {$failed > 0}]
