source flow/kit.tcl
set out $::env(BUILD_DIR)
set_thread_count 8

source $platform/liberty_suppressions.tcl
foreach file [concat [liberty_files SS {LVT RVT SLVT}] $memory_liberty] {
  read_liberty $file
}
read_db $out/place.odb
set block [ord::get_db_block]
source $platform/setRC.tcl
source flow/layer_rc.tcl
read_sdc constraints/becrux_tme_func.sdc
set_dont_use $dont_use
set_dont_use *_ASAP7_75t_SL

# flops
# The synchronizer flops clear asynchronously, which no ASAP7 scan flop can, so they stay out of the
# chains. They are also the only first stages in the design, so no chain can end on one.
set scan_flops {}
set synchronizer_flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} {
    lappend scan_flops $inst
  } elseif {[string match DFFASR* $master]} {
    lappend synchronizer_flops $inst
  } elseif {[string match DFF* $master] || [string match SDFL* $master]} {
    error "[$inst getName] ($master) cannot join a rising-edge chain"
  }
}

# clock of each flop
set divider_gate [sta::sta_to_db_inst [get_cells -filter "ref_name =~ ICG*" *clock_divider*]]

proc clock_domain {flop} {
  set net [[$flop findITerm CLK] getNet]
  while {[set driver [$net getFirstOutput]] ne "NULL"} {
    set inst [$driver getInst]
    if {$inst eq $::divider_gate} {
      return clk_lite
    }
    set input [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]
    set net [[$inst findITerm $input] getNet]
  }
  return clk
}

# placement order
# Flops are taken in 5.4 um bands from the south edge, west to east in even bands and back in odd ones.
set band_height [expr {5.4 * [$block getDbUnitsPerMicron]}]
set flops {clk {} clk_lite {}}
foreach inst $scan_flops {
  lassign [$inst getLocation] x y
  set band [expr {int($y / $band_height)}]
  set key [expr {$band % 2 ? -$x : $x}]
  dict lappend flops [clock_domain $inst] [list $band $key $inst]
}
foreach domain {clk clk_lite} {
  dict set flops $domain [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 [dict get $flops $domain]]] {
    lindex $entry 2
  }]
}

# chains per clock
# The clk_lite flops take chains of their own, as many as keep the longest chain shortest, so no
# chain crosses between the two trees and no lockup latch is needed.
set lite_count [llength [dict get $flops clk_lite]]
set core_count [llength [dict get $flops clk]]
set best {}
for {set lite_chains 1} {$lite_chains < 16} {incr lite_chains} {
  set longest [expr {max(($lite_count + $lite_chains - 1) / $lite_chains,
                         ($core_count + 15 - $lite_chains) / (16 - $lite_chains))}]
  if {$best eq "" || $longest < [lindex $best 1]} {
    set best [list $lite_chains $longest]
  }
}
set lite_chains [lindex $best 0]

# ends of the chains
# A chain starts on the net that the scan_in buffer drives and ends on the input of the scan_out
# buffer. Placement buffers no scan port, and repair leaves a flop that drives a port across the
# block alone, so a port without a buffer gets one at its pin.
proc cell_of {iterm} {
  return [[[$iterm getInst] getMaster] getName]
}

proc port_buffer {port} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_L] "[$port getName]_buffer"]
  lassign [$port getFirstPinLocation] found x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

proc chain_start {chain} {
  set block [ord::get_db_block]
  set port [$block findBTerm "scan_in\[$chain\]"]
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in_$chain"]
    $port connect $net
  }
  set loads [$net getITerms]
  if {[llength $loads] == 1 && [string match BUF* [cell_of [lindex $loads 0]]]} {
    set buffered [[[[lindex $loads 0] getInst] findITerm Y] getNet]
  } else {
    set buffer [port_buffer $port]
    [$buffer findITerm A] connect $net
    set buffered [odb::dbNet_create $block "scan_in_${chain}_buffered"]
    [$buffer findITerm Y] connect $buffered
  }

  # The shift mode holds each scan input against the mean clock arrival, and the first flop of a
  # chain can be clocked 70 ps after it. The functional constraints cut that hold, so repair never
  # sees it, and a delay cell is put behind the port buffer here. Repair would size it down to a
  # buffer, so it is marked untouchable.
  set delay [odb::dbInst_create $block [[ord::get_db] findMaster HB4xp67_ASAP7_75t_R] "scan_in_${chain}_delay"]
  lassign [$port getFirstPinLocation] found x y
  $delay setLocation $x $y
  $delay setPlacementStatus PLACED
  [$delay findITerm A] connect $buffered
  set start [odb::dbNet_create $block "scan_in_${chain}_delayed"]
  [$delay findITerm Y] connect $start
  $delay setDoNotTouch 1
  lappend ::scan_in_delays $delay
  return $start
}

proc chain_end {chain} {
  set block [ord::get_db_block]
  set port [$block findBTerm "scan_out\[$chain\]"]
  set net [$port getNet]
  if {$net ne "NULL" && [set driver [$net getFirstOutput]] ne "NULL" && [string match BUF* [cell_of $driver]]} {
    return [[$driver getInst] findITerm A]
  }
  if {$net ne "NULL"} {
    $port disconnect
  }
  set buffer [port_buffer $port]
  set end [odb::dbNet_create $block "scan_out_${chain}_buffered"]
  $port connect $end
  [$buffer findITerm Y] connect $end
  return [$buffer findITerm A]
}

# old links
# Any chain left by placement is taken apart, with the tie cells that held scan_out low in the RTL.
foreach inst $scan_flops {
  [$inst findITerm SI] disconnect
}
for {set chain 0} {$chain < 16} {incr chain} {
  set port [$block findBTerm "scan_out\[$chain\]"]
  set net [$port getNet]
  if {$net eq "NULL"} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver ne "NULL" && [string match BUF* [cell_of $driver]]} {
    set net [[[$driver getInst] findITerm A] getNet]
    [[$driver getInst] findITerm A] disconnect
  } else {
    $port disconnect
  }
  set driver [$net getFirstOutput]
  if {$driver ne "NULL" && [string match TIE* [cell_of $driver]] &&
      [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    odb::dbInst_destroy [$driver getInst]
    odb::dbNet_destroy $net
  }
}

# stitching
set scan_in_delays {}
set listing [open $out/scan_chains.txt w]
set chain 0
foreach {domain chains} [list clk [expr {16 - $lite_chains}] clk_lite $lite_chains] {
  set ordered [dict get $flops $domain]
  set count [llength $ordered]
  for {set part 0} {$part < $chains} {incr part} {
    set members [lrange $ordered [expr {$part * $count / $chains}] [expr {($part + 1) * $count / $chains - 1}]]
    set previous [chain_start $chain]
    set position 0
    foreach flop $members {
      [$flop findITerm SI] connect $previous
      # every hop passes QN, so the value held at position n is inverted n times
      puts $listing "$chain $position [$flop getName] SI [expr {$position % 2}]"
      set output [$flop findITerm QN]
      set previous [$output getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "[$flop getName]_scan"]
        $output connect $previous
      }
      incr position
    }
    [chain_end $chain] connect $previous
    puts "scan chain $chain: $domain, $position flops, scan_out [expr {$position % 2 ? "inverted" : "true"}]"
    incr chain
  }
}
close $listing
puts "scan flops: [llength $scan_flops] in $chain chains, [llength $synchronizer_flops] synchronizer flops left out"

# long scan nets and legalization
# The scan enable reaches every flop, and repair leaves a net under case analysis alone, so the
# enable is freed here to get its buffer tree.
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose

# the repair buffers join the supply nets
# global_connect skips untouchable cells, so the scan input delay cells are freed for it.
foreach delay $scan_in_delays {
  $delay setDoNotTouch 0
}
global_connect
foreach delay $scan_in_delays {
  $delay setDoNotTouch 1
}

write_db $out/scan.odb
