# Clock-tree slew against the constraints' clock-path limit

set check_name clock_slew
source [file join [file dirname [file normalize [info script]]] clock_views.tcl]
set mode [check_setting CHECK_MODE func]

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
if {[dict size $clock_limits] == 0} {
  puts "clock_slew: mode $mode: $sdc_file sets no set_max_transition -clock_path, so there is no limit to hold"
  exit 0
}
dict for {clock limit} $clock_limits {
  puts "clock_slew: mode $mode: $clock clock-path slew limit $limit ps (rise and fall)"
}

# Collect the pins of a clock tree from its port through buffers, inverters,
# muxes and clock gates, down to register and macro clock pins
proc tree_pins {port} {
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
      set inst [$iterm getInst]
      set name "[$inst getName]/[[$iterm getMTerm] getName]"
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
        continue
      }
      lappend pins $name
      if {![$iterm isInputSignal] || [[$inst getMaster] isBlock]} {
        continue
      }
      if {[get_property [get_pins $name] is_register_clock]} {
        continue
      }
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

set failures {}
puts [format "clock_slew: %-6s %-8s %-6s %7s %9s %9s  %s" mode clock corner pins limit worst worst_pin]
dict for {clock limit} $clock_limits {
  set sources [get_property [get_clocks $clock] sources]
  set pins {}
  foreach source $sources {
    lappend pins {*}[tree_pins [get_name $source]]
  }
  if {[llength $pins] < 2} {
    check_fail "the tree of $clock has no pins"
  }
  foreach corner {ss ff} {
    set scenes [sta::find_scenes $corner]
    set worst 0.0
    set worst_pin ""
    set over 0
    set unread 0
    foreach name $pins {
      set pin [sta::get_port_pin_error pin $name]
      set slews {}
      foreach vertex [$pin vertices] {
        foreach edge {rise fall} {
          lappend slews [$vertex slew_scenes_string $edge $scenes max 0 2]
        }
      }
      if {[llength $slews] == 0 || ![string is double -strict [lindex $slews 0]] || [lindex $slews 0] <= 0.0} {
        incr unread
        if {$unread <= 5} {
          puts "clock_slew: no slew at $name at $corner ($slews)"
        }
        continue
      }
      set slew [tcl::mathfunc::max {*}$slews]
      if {$slew > $worst} {
        set worst $slew
        set worst_pin $name
      }
      if {$slew > $limit} {
        incr over
        if {$over <= 10} {
          puts "clock_slew: $mode $corner $clock $name [format %.1f $slew] ps over $limit ps"
        }
      }
    }
    puts [format "clock_slew: %-6s %-8s %-6s %7d %9.1f %9.1f  %s" $mode $clock $corner [llength $pins] $limit $worst \
      $worst_pin]
    if {$unread} {
      lappend failures "$unread pins of the $clock tree have no slew at $corner"
    }
    if {$over} {
      lappend failures "$over pins of the $clock tree are over $limit ps at $corner, worst [format %.1f $worst] ps at $worst_pin"
    }
  }
}

foreach failure $failures {
  puts "clock_slew: FAIL: mode $mode: $failure"
}
if {[llength $failures]} {
  exit 1
}
puts "clock_slew: PASS: mode $mode: every clock-tree pin within its limit at ss and ff"
exit 0
