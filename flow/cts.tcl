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
read_db $out/scan.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

source $platform/setRC.tcl
source flow/layer_rc.tcl
# The platform's clock wire is an average of the signal layers, and the tree is routed on M5.
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-M7 -clock M4-M7
read_sdc constraints/becrux_tme_func.sdc
set_dont_use $dont_use
set_dont_use *_ASAP7_75t_SL

# memories off the tree
# The tree builder would put the memories on a tree of their own, clocked well before the registers.
# They are hung on leaves of their own once the register tree stands.
set memory_clocks {}
set memory_names {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set pin [$inst findITerm clk]
    lappend memory_clocks $inst [$pin getNet]
    lappend memory_names [$inst getName]
    $pin disconnect
  }
}

# register tree
set tree_buffer BUFx12_ASAP7_75t_L
clock_tree_synthesis -root_buf $tree_buffer -buf_list $tree_buffer -sink_clustering_enable
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# The flops of one gated row of live bits are spread over up to 70 um, and the tree's own repair
# left wires that gave 180 ps of clock slew against the 60 ps limit. Clock wires are cut at 50 um.
repair_clock_nets -max_wire_length 50
estimate_parasitics -placement

# own leaves
# A leaf is driven from the tree net whose late arrival at SS, plus the leaf's own delay and its
# wire, comes nearest its target. The first choice takes a modelled delay, the second corrects it by
# what the first measured.
proc pin_arrival {pin} {
  return [get_property $pin arrival_max_rise]
}

# Registers of clk_lite also see clk through the divider's gate, and count only as clk_lite.
proc register_pins {clock} {
  set lite [all_registers -clock clk_lite -clock_pins]
  set pins {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_name $cell] in $::memory_names || [string match ICG* [get_property $cell ref_name]] ||
        ($clock eq "clk" && $pin in $lite)} {
      continue
    }
    lappend pins $pin
  }
  return $pins
}

proc mean_arrival {pins} {
  set times [lmap pin $pins {pin_arrival $pin}]
  return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

proc tree_nets {root {skip {}}} {
  set nets [list $root]
  set found {}
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      set arrival 0.0
      set location [[lindex [$net getBTerms] 0] getFirstPinLocation]
    } else {
      set arrival [pin_arrival [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]]]
      set location [lrange [$driver getAvgXY] 1 2]
    }
    # the root itself is driven by a port or a clock gate, too weak for more loads
    if {$net ne $root} {
      lappend found [list $net $arrival {*}$location]
    }
    foreach load [$net getITerms] {
      set inst [$load getInst]
      if {[$load isInputSignal] && [string match BUF* [[$inst getMaster] getName]] && $inst ni $skip} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend nets $output
        }
      }
    }
  }
  return $found
}

# an M5 wire from the tap, at SS
proc wire_delay {distance} {
  return [expr {0.06 * $distance + 0.0016 * $distance * $distance}]
}

proc choose_tap {candidates target delay x y} {
  set best {}
  foreach candidate $candidates {
    lassign $candidate net arrival tap_x tap_y
    set distance [expr {(abs($tap_x - $x) + abs($tap_y - $y)) / double($::dbu)}]
    set error [expr {abs($arrival + $delay + [wire_delay $distance] - $target)}]
    # long leaf wires would break the clock slew, so nearer taps win unless none is close
    set cost [expr {$error + ($distance > 100.0 ? 1000.0 : 0.0)}]
    if {$best eq "" || $cost < [lindex $best 1]} {
      set best [list $net $cost $arrival $distance]
    }
  }
  return $best
}

# Each leaf is {input pin, pin whose arrival counts, tree root, target, delay from the input}. Every
# pass reads the tree's arrivals again, because the leaves hung in the pass before load it.
proc hang_leaves {leaves {skip {}}} {
  set delays [lmap leaf $leaves {lindex $leaf 4}]
  lappend skip {*}[lmap leaf $leaves {[lindex $leaf 0] getInst}]
  foreach pass {1 2 3} {
    set trees {}
    set chosen {}
    foreach leaf $leaves delay $delays {
      lassign $leaf input measured root target
      if {![dict exists $trees $root]} {
        dict set trees $root [tree_nets $root $skip]
      }
      lassign [lrange [[$input getInst] getLocation] 0 1] x y
      lassign [choose_tap [dict get $trees $root] $target $delay $x $y] tap cost arrival distance
      $input disconnect
      $input connect $tap
      lappend chosen [list $tap $distance [expr {$arrival + [wire_delay $distance]}]]
    }
    estimate_parasitics -placement
    set delays [lmap leaf $leaves choice $chosen {expr {[pin_arrival [lindex $leaf 1]] - [lindex $choice 2]}}]
  }
  foreach leaf $leaves choice $chosen {
    lassign $leaf input measured root target
    lassign $choice tap distance
    puts [format "leaf %s: %.1f ps, target %.1f ps, from %s at %.0f um" [get_full_name $measured] \
      [pin_arrival $measured] $target [$tap getName] $distance]
  }
}

proc place_near {inst pin_box} {
  set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

set core_pins [register_pins clk]
set lite_pins [register_pins clk_lite]
set core_mean [mean_arrival $core_pins]
set leaves {}

# Each memory takes its own leaf, which leads the registers that feed it by about 60 ps at SS and
# pays part of its 50 ps input hold.
set memory_lead 60.0
foreach {memory net} $memory_clocks {
  set name [$memory getName]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $tree_buffer] ${name}_clock_leaf]
  set leaf_net [odb::dbNet_create $block ${name}_clock]
  [$buffer findITerm Y] connect $leaf_net
  [$memory findITerm clk] connect $leaf_net
  place_near $buffer [[$memory findITerm clk] getBBox]
  lappend leaves [list [$buffer findITerm A] [get_pins $name/clk] $net [expr {$core_mean - $memory_lead}] 45.0]
}

# The tree builder finds no timing path through the divider's gate and delays the gate as if its
# registers came straight after it, which put clk_lite 600 ps behind clk. The gate is moved to the
# tap that brings the clk_lite registers to the mean of clk, and the delay chain that served only
# the gate is removed. One register near the clk_lite mean stands for all of them.
set divider_gate [sta::sta_to_db_inst [get_cells -filter "ref_name =~ ICG*" *clock_divider*]]
set divider_clock [$divider_gate findITerm CLK]
set lite_mean [mean_arrival $lite_pins]
set lite_sample [lindex [lsort -real -index 1 [lmap pin $lite_pins {
  list $pin [expr {abs([pin_arrival $pin] - $lite_mean)}]
}]] 0 0]
set gate_delay [expr {$lite_mean - [pin_arrival [get_pins [$divider_gate getName]/CLK]]}]
lappend leaves [list $divider_clock $lite_sample [[$block findBTerm clk] getNet] $core_mean $gate_delay]
set old_net [$divider_clock getNet]

hang_leaves $leaves

set net $old_net
while {$net ne [$divider_clock getNet] && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
  set driver [[$net getFirstOutput] getInst]
  if {![string match BUF* [[$driver getMaster] getName]]} {
    break
  }
  set next [[$driver findITerm A] getNet]
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
  set net $next
}

# leaves of port registers
# Port budgets count from the mean clock arrival, and sign-off holds port registers within 58.8 ps
# of it. A leaf with a port register more than 45 ps off is moved to a tap that centres it, within
# its own tree, so that a leaf behind a clock gate stays behind it. The result registers at the west
# edge sat on the latest leaves of the tree, 80 ps behind the mean at SS. Moving every leaf past
# 25 ps moved 650 of them, which loaded the tree so much that none landed.
source flow/port_registers.tcl

proc tree_root {net} {
  while {[set driver [$net getFirstOutput]] ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return $net
}

set core_mean [mean_arrival $core_pins]
set core_names {}
foreach pin $core_pins {
  dict set core_names [get_full_name $pin] 1
}
set port_leaves {}
foreach port [get_ports -filter "name != clk && name != s_axil_aclk" *] {
  foreach register [port_registers $port] {
    set inst [$block findInst $register]
    set pin [get_pins $register/CLK]
    if {![dict exists $core_names [get_full_name $pin]]} {
      continue
    }
    set offset [expr {[pin_arrival $pin] - $core_mean}]
    set driver [[[$inst findITerm CLK] getNet] getFirstOutput]
    if {abs($offset) <= 45.0 || $driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    set leaf [$driver getInst]
    if {![dict exists $port_leaves $leaf] || abs($offset) > abs([lindex [dict get $port_leaves $leaf] 1])} {
      dict set port_leaves $leaf [list $pin $offset]
    }
  }
}
set leaves {}
dict for {leaf worst} $port_leaves {
  lassign $worst pin offset
  set delay [expr {[pin_arrival $pin] - [pin_arrival [get_pins [$leaf getName]/A]]}]
  lappend leaves [list [$leaf findITerm A] $pin [tree_root [[$leaf findITerm A] getNet]] $core_mean $delay]
}
puts "leaves of port registers moved: [llength $leaves]"
if {[llength $leaves]} {
  hang_leaves $leaves
}

# The forwarded clock leaves at the mean arrival of the clk_lite registers, so the AXI4-Lite port
# budgets need no hold cells in either direction.
set port [$block findBTerm s_axil_aclk]
set port_buffer [[[$port getNet] getFirstOutput] getInst]
if {![string match BUF* [[$port_buffer getMaster] getName]]} {
  set port_buffer [odb::dbInst_create $block [[ord::get_db] findMaster $tree_buffer] s_axil_aclk_leaf]
  set port_net [$port getNet]
  $port disconnect
  set leaf_net [odb::dbNet_create $block s_axil_aclk_leaf]
  $port connect $leaf_net
  [$port_buffer findITerm Y] connect $leaf_net
  [$port_buffer findITerm A] connect $port_net
  lassign [$port getFirstPinLocation] found x y
  $port_buffer setLocation $x $y
  $port_buffer setPlacementStatus PLACED
}
$port_buffer swapMaster [[ord::get_db] findMaster $tree_buffer]
set lite_root [[$divider_gate findITerm GCLK] getNet]
hang_leaves [list [list [$port_buffer findITerm A] [sta::find_pin s_axil_aclk] $lite_root [mean_arrival $lite_pins] 45.0]]

# timing against the built tree
set ::clock_tree_built 1
read_sdc constraints/becrux_tme_func.sdc
estimate_parasitics -placement
repair_design

# SLVT is kept for setup repair, where a swap gains most.
unset_dont_use *_ASAP7_75t_SL
repair_timing -setup -repair_tns 100
set_dont_use *_ASAP7_75t_SL

# The HB delay cells give the most hold for their area. The kit bars them with every xp size.
unset_dont_use {HB*_ASAP7_75t_L HB*_ASAP7_75t_R}
repair_timing -hold -hold_margin 10 -repair_tns 100

detailed_placement
check_placement -verbose
estimate_parasitics -placement

set report $out/cts_timing.rpt
report_worst_slack -max > $report
report_tns -max >> $report
report_worst_slack -min >> $report
report_tns -min >> $report

write_db $out/cts.odb
