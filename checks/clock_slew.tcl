# Clock-tree slew against the constraints' clock-path limit

set check_name clock_slew
source [file join [file dirname [file normalize [info script]]] clock_views.tcl]
set mode [check_setting CHECK_MODE func]
if {[llength $check_corners] != 1} {
  check_fail "give one corner a session (CHECK_CORNERS is '$check_corners')"
}
set corner [lindex $check_corners 0]
set worst_count [check_setting CHECK_WORST 5]

# Record each clock-path limit as the constraints set it
set clock_limits [dict create]
rename set_max_transition constraints_set_max_transition
proc set_max_transition {args} {
  global clock_limits
  if {"-clock_path" in $args} {
    set values [lsearch -all -inline -not -glob $args -*]
    lassign $values limit objects
    sta::parse_clk_cell_port_args $objects clocks cells ports
    foreach clock $clocks {
      set name [get_name $clock]
      if {![dict exists $clock_limits $name] || $limit < [dict get $clock_limits $name]} {
        dict set clock_limits $name $limit
      }
    }
  }
  uplevel 1 [list constraints_set_max_transition {*}$args]
}

open_clock_views clock_slew
set clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]
if {[llength $clocks] == 0} {
  check_fail "mode $mode: $sdc_file defines no clock"
}
foreach clock $clocks {
  if {![dict exists $clock_limits $clock]} {
    check_fail "mode $mode: $sdc_file sets no clock-path slew limit (set_max_transition -clock_path) on $clock"
  }
  puts "clock_slew: mode $mode: $clock clock-path slew limit [dict get $clock_limits $clock] ps"
}

# Collect the pins of a clock tree from its port through buffers, inverters,
# muxes and clock gates, down to register and macro clock pins
proc tree_pins {port} {
  global cell_kinds
  set bterm [[ord::get_db_block] findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    check_fail "clock port $port drives no net"
  }
  set pins [list $port]
  set nets [list [$bterm getNet]]
  set seen [dict create]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
        continue
      }
      set inst [$iterm getInst]
      set name "[$inst getName]/[[$iterm getMTerm] getName]"
      lappend pins $name
      if {![$iterm isInputSignal] || [[$inst getMaster] isBlock]} {
        continue
      }
      if {[get_property [get_pins $name] is_register_clock]} {
        continue
      }
      regexp {^([A-Za-z]+)} [[$inst getMaster] getName] -> kind
      dict incr cell_kinds $kind
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pins "[$inst getName]/[[$output getMTerm] getName]"
          lappend nets [$output getNet]
        }
      }
    }
  }
  return [lsort -unique $pins]
}

# Read the worst slew of a pin at the session's corner, rise or fall
proc pin_slew {name} {
  if {[string first / $name] < 0} {
    set object [get_ports $name]
  } else {
    set object [get_pins $name]
  }
  set slews {}
  foreach property {slew_max_rise slew_max_fall} {
    lappend slews [get_property $object $property]
  }
  foreach slew $slews {
    if {![string is double -strict $slew] || $slew <= 0.0} {
      return ""
    }
  }
  return [tcl::mathfunc::max {*}$slews]
}

set failures {}
set cell_kinds [dict create]
puts [format "clock_slew: %-6s %-8s %-6s %7s %9s %9s  %s" mode clock corner pins limit worst worst_pin]
foreach clock $clocks {
  set limit [dict get $clock_limits $clock]
  set pins {}
  foreach source [get_property [get_clocks $clock] sources] {
    lappend pins {*}[tree_pins [get_full_name $source]]
  }
  if {[llength $pins] < 2} {
    check_fail "mode $mode: the tree of $clock has no pins"
  }
  set rows {}
  set unread 0
  foreach name $pins {
    set slew [pin_slew $name]
    if {$slew eq ""} {
      incr unread
      if {$unread <= 5} {
        puts "clock_slew: $mode $corner $clock $name has no slew"
      }
      continue
    }
    lappend rows [list $slew $name]
  }
  set rows [lsort -real -decreasing -index 0 $rows]
  set over 0
  foreach row $rows {
    if {[lindex $row 0] > $limit} {
      incr over
    }
  }
  lassign [lindex $rows 0] worst worst_pin
  puts [format "clock_slew: %-6s %-8s %-6s %7d %9.1f %9.1f  %s" $mode $clock $corner [llength $pins] $limit $worst \
    $worst_pin]
  foreach row [lrange $rows 0 [expr {$worst_count - 1}]] {
    lassign $row slew name
    puts [format "clock_slew:   %-8s %8.1f ps  %s%s" $clock $slew $name [expr {$slew > $limit ? "  OVER" : ""}]]
  }
  if {$unread} {
    lappend failures "$unread pins of the $clock tree have no slew at $corner"
  }
  if {$over} {
    lappend failures "$over pins of the $clock tree are over $limit ps at $corner, worst [format %.1f $worst] ps at $worst_pin"
  }
}
puts "clock_slew: cells passed through: [join [lmap {kind count} $cell_kinds {list $kind $count}] {, }]"

foreach failure $failures {
  puts "clock_slew: FAIL: mode $mode: $failure"
}
if {[llength $failures]} {
  exit 1
}
puts "clock_slew: PASS: mode $mode: every clock-tree pin within its limit at $corner"
exit 0
