source flow/kit.tcl
source signoff/checks/read_design.tcl
set start [expr {[info exists ::env(CHECK_START)] ? $::env(CHECK_START) : "build/becrux_tme/final.odb"}]
set revised [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "build/becrux_tme_b0/final.odb"}]
set limit 3.0

# One database a session: the start design is listed by a second session of this script.
if {[info exists ::env(CHECK_LIST)]} {
  set path $::env(CHECK_LIST)
} else {
  set path $revised
}
read_design $path

# Fillers, taps and decaps are no logic, so they count on neither side.
set after [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP} || [string match DECAP* $name]} {
    continue
  }
  dict set after [$inst getName] [list $name {*}[$inst getOrigin] [$inst getOrient]]
}
if {[info exists ::env(CHECK_LIST)]} {
  # Written as a list, so that a name with backslashes, as in 'g_live\[12\]', reads back as it is:
  # written plainly, the reader's lindex took the backslashes away, and every such cell (15,384 of the
  # A0 design) counted as removed and added.
  dict for {name record} $after {
    puts [list cell $name {*}$record]
  }
  exit 0
}

set before [dict create]
set listing [exec env CHECK_LIST=$start [info nameofexecutable] -no_init -exit [info script] 2>@ stderr]
foreach line [split $listing \n] {
  if {[lindex $line 0] eq "cell"} {
    dict set before [lindex $line 1] [lrange $line 2 end]
  }
}

set moved 0
set removed 0
set resized 0
dict for {name record} $before {
  if {![dict exists $after $name]} {
    incr removed
    continue
  }
  set now [dict get $after $name]
  if {[lrange $record 1 3] ne [lrange $now 1 3]} {
    incr moved
  }
  if {[lindex $record 0] ne [lindex $now 0]} {
    incr resized
  }
}
set added 0
dict for {name record} $after {
  if {![dict exists $before $name]} {
    incr added
  }
}

# A removed cell counts as moved, since its place is given up.
set cells [dict size $before]
set share [expr {$cells ? 100.0 * ($moved + $removed) / $cells : 0.0}]
puts [format "eco_moved: %d added, %d resized, %d removed, %d moved of %d standard cells" \
  $added $resized $removed $moved $cells]
puts [format "eco_moved: %.2f%% moved or removed (limit %.0f%%)" $share $limit]
if {$cells == 0 || $share > $limit} {
  puts "eco_moved: FAIL"
  exit 1
}
puts "eco_moved: PASS"
