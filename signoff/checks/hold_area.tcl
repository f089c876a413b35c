source flow/kit.tcl
source signoff/checks/read_design.tcl
set design [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "build/becrux_tme/final.odb"}]
set limit 8.0

read_design $design
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc area {inst} {
  set master [$inst getMaster]
  return [expr {double([$master getWidth]) * [$master getHeight] / $::dbu / $::dbu}]
}

# A hold cell is a delay cell, or a buffer that hold repair named.
proc is_hold {inst} {
  set name [[$inst getMaster] getName]
  return [expr {[string match HB* $name] || ([string match BUF* $name] && [string match hold* [$inst getName]])}]
}

# Each hold cell takes the group of what its chain of hold cells ends on: a memory input, a port,
# a scan input, or other logic, in that order.
proc group {inst} {
  set groups {}
  set nets [list [[$inst findITerm Y] getNet]]
  while {[llength $nets]} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    if {[llength [$net getBTerms]]} {
      dict set groups ports 1
    }
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} {
        continue
      }
      set next [$load getInst]
      if {[is_hold $next]} {
        lappend nets [[$next findITerm Y] getNet]
      } elseif {[[$next getMaster] isBlock]} {
        dict set groups memory 1
      } elseif {[[$load getMTerm] getName] eq "SI"} {
        dict set groups shift 1
      } else {
        dict set groups logic 1
      }
    }
  }
  set source [[$inst findITerm A] getNet]
  while {$source ne "NULL"} {
    if {[llength [$source getBTerms]]} {
      dict set groups ports 1
      break
    }
    set driver [$source getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]] && ![is_hold [$driver getInst]]} {
      break
    }
    set source [[[$driver getInst] findITerm A] getNet]
  }
  foreach name {memory ports shift} {
    if {[dict exists $groups $name]} {
      return $name
    }
  }
  return logic
}

set cell_area 0.0
set totals {memory {0 0.0} ports {0 0.0} shift {0 0.0} logic {0 0.0}}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP} || [string match DECAP* [$master getName]]} {
    continue
  }
  set cell_area [expr {$cell_area + [area $inst]}]
  if {[is_hold $inst]} {
    set name [group $inst]
    lassign [dict get $totals $name] count sum
    dict set totals $name [list [incr count] [expr {$sum + [area $inst]}]]
  }
}

set hold_area 0.0
set titles {memory "memory inputs" ports ports shift "shift paths" logic logic}
puts [format "%-16s %8s %12s %8s" group cells area_um2 share]
foreach name {memory ports shift logic} {
  lassign [dict get $totals $name] count sum
  set hold_area [expr {$hold_area + $sum}]
  puts [format "%-16s %8d %12.2f %7.2f%%" [dict get $titles $name] $count $sum \
    [expr {$cell_area > 0 ? 100.0 * $sum / $cell_area : 0.0}]]
}
set share [expr {$cell_area > 0 ? 100.0 * $hold_area / $cell_area : 0.0}]
puts [format "hold_area: %.2f of %.2f um2 of cells, %.2f%% (limit under %.0f%%)" $hold_area $cell_area $share $limit]
if {$cell_area == 0 || $share >= $limit} {
  puts "hold_area: FAIL"
  exit 1
}
puts "hold_area: PASS"
