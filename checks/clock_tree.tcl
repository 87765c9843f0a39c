# Clock insertion, skew and offsets

set check_name clock_tree
source [file join [file dirname [file normalize [info script]]] clock_views.tcl]

set insertion_limit 350.0
set skew_limit 80.0
set offset_limit 150.0
set offset_clock clk_otn
set offsets_file [check_setting CHECK_OFFSETS ""]
set table_file [check_setting OFFSET_TABLE doc/offset_table.rst]

# Read the scheduled offsets: sink pattern, offset in ps, the path it serves
set schedule {}
if {$offsets_file ne "" && [file exists $offsets_file]} {
  set handle [open $offsets_file]
  set number 0
  foreach line [split [read $handle] "\n"] {
    incr number
    if {[regexp {^\s*(#|$)} $line]} {
      continue
    }
    if {![regexp {^(\S+)\s+(-?[0-9]+(?:\.[0-9]+)?)\s+(\S.*)$} $line -> pattern offset path]} {
      check_fail "$offsets_file:$number: unparsed line: $line"
    }
    lappend schedule [list $pattern $offset [string trim $path]]
  }
  close $handle
  if {[llength $schedule] == 0} {
    check_fail "$offsets_file schedules no offset"
  }
  puts "clock_tree: [llength $schedule] scheduled offsets read from $offsets_file"
} else {
  puts "clock_tree: no offset list at '$offsets_file', so every $offset_clock offset is taken as 0"
}

open_clock_views clock_tree

# Give each sink its scheduled offset, from the first pattern that names its instance
proc scheduled_offset {pin} {
  global schedule pattern_hits
  set instance [get_full_name [get_cells -of_objects $pin]]
  foreach entry $schedule {
    lassign $entry pattern offset path
    if {[string match $pattern $instance]} {
      dict incr pattern_hits $pattern
      return [list $offset $path]
    }
  }
  return {0 {}}
}

# Read the late arrival of a clock's rising edge at a sink in one corner
proc sink_arrival {pin clock corner} {
  sta::redirect_string_begin
  report_arrival -scene $corner $pin
  set text [sta::redirect_string_end]
  foreach line [split $text "\n"] {
    if {[regexp {^\((\S+) \^\) r (\S+):(\S+) f (\S+):(\S+)} $line -> name rise_min rise_max fall_min fall_max]
        && $name eq $clock} {
      if {$rise_max ne "---"} {
        return $rise_max
      }
      if {$fall_max ne "---"} {
        return $fall_max
      }
    }
  }
  return ""
}

set failures {}
set pattern_hits [dict create]
set offset_rows {}
puts [format "clock_tree: %-8s %-6s %6s %13s %13s %9s" clock corner sinks insertion_min insertion_max skew]
foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
  set pins [all_registers -clock $clock -edge_triggered -clock_pins]
  if {[llength $pins] == 0} {
    check_fail "clock $clock reaches no register or macro"
  }
  set macros 0
  foreach pin $pins {
    if {[[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock]} {
      incr macros
    }
  }
  puts "clock_tree: $clock has [llength $pins] sinks, $macros of them macros"

  # Schedule offsets on clk_otn alone
  set offsets {}
  foreach pin $pins {
    lappend offsets [expr {$clock eq $offset_clock ? [scheduled_offset $pin] : {0 {}}}]
  }

  foreach corner {ss ff} {
    set arrivals {}
    set unread 0
    foreach pin $pins {
      set arrival [sink_arrival $pin $clock $corner]
      if {$arrival eq ""} {
        incr unread
        if {$unread <= 5} {
          puts "clock_tree: no arrival of $clock at [get_full_name $pin] at $corner"
        }
        set arrival 0.0
      }
      lappend arrivals $arrival
    }
    if {$unread} {
      check_fail "$unread sinks of $clock have no arrival at $corner"
    }

    # Measure offsets against the mean of the unscheduled sinks
    set sum 0.0
    set count 0
    foreach arrival $arrivals offset $offsets {
      if {[lindex $offset 1] eq ""} {
        set sum [expr {$sum + $arrival}]
        incr count
      }
    }
    if {$count == 0} {
      check_fail "every sink of $clock has a scheduled offset, so none gives the reference"
    }
    set reference [expr {$sum / $count}]
    set adjusted {}
    foreach pin $pins arrival $arrivals offset $offsets {
      lassign $offset scheduled path
      lappend adjusted [expr {$arrival - $scheduled}]
      if {$path ne ""} {
        dict set offset_rows [get_full_name $pin] scheduled $scheduled
        dict set offset_rows [get_full_name $pin] path $path
        dict set offset_rows [get_full_name $pin] $corner [expr {$arrival - $reference}]
      }
    }

    set sorted [lsort -real $arrivals]
    set low [lindex $sorted 0]
    set high [lindex $sorted end]
    set sorted_adjusted [lsort -real $adjusted]
    set skew [expr {[lindex $sorted_adjusted end] - [lindex $sorted_adjusted 0]}]
    puts [format "clock_tree: %-8s %-6s %6d %13.1f %13.1f %9.1f" $clock $corner [llength $pins] $low $high $skew]
    if {$high > $insertion_limit} {
      lappend failures "$clock at $corner: insertion up to [format %.1f $high] ps, over $insertion_limit ps"
    }
    if {$skew > $skew_limit} {
      set beyond [expr {$clock eq $offset_clock ? " beyond the scheduled offsets" : ""}]
      lappend failures "$clock at $corner: skew[set beyond] [format %.1f $skew] ps, over $skew_limit ps"
    }
  }
}

# Check the offsets, scheduled and measured
foreach entry $schedule {
  set pattern [lindex $entry 0]
  if {![dict exists $pattern_hits $pattern]} {
    lappend failures "offset pattern $pattern names no $offset_clock sink"
  }
}
dict for {pin row} $offset_rows {
  set line [format "clock_tree: offset %-48s scheduled %7.1f ss %7.1f ff %7.1f ps" $pin \
    [dict get $row scheduled] [dict get $row ss] [dict get $row ff]]
  puts $line
  foreach key {scheduled ss ff} {
    if {abs([dict get $row $key]) > $offset_limit} {
      lappend failures "offset of $pin ($key) is [format %.1f [dict get $row $key]] ps, over $offset_limit ps"
    }
  }
}

# Write the offset table
set handle [open $table_file w]
set written [clock format [file mtime $def_file] -format "%Y-%m-%d %H:%M UTC" -gmt 1]
puts $handle ".. Generated by checks/clock_tree.tcl from $def_file (written $written), with $parasitics_source."
puts $handle ".. Do not edit by hand.\n"
puts $handle "Clock offsets\n=============\n"
puts $handle "Each offset is the arrival of a $offset_clock sink less the mean arrival of the $offset_clock"
puts $handle "sinks that have no scheduled offset, at the slow (SS) and the fast (FF) corner. A negative"
puts $handle "offset clocks the sink early.\n"
if {[llength $schedule] == 0} {
  puts $handle "No offset list was found at ``$offsets_file``, so every offset is taken as 0."
} else {
  puts $handle ".. list-table::\n   :header-rows: 1\n"
  puts $handle "   * - Sink\n     - Scheduled (ps)\n     - SS (ps)\n     - FF (ps)\n     - Path served"
  dict for {pin row} $offset_rows {
    puts $handle "   * - ``$pin``"
    puts $handle "     - [format %.0f [dict get $row scheduled]]"
    puts $handle "     - [format %.1f [dict get $row ss]]"
    puts $handle "     - [format %.1f [dict get $row ff]]"
    puts $handle "     - [dict get $row path]"
  }
}
close $handle
puts "clock_tree: wrote $table_file"

foreach failure $failures {
  puts "clock_tree: FAIL: $failure"
}
if {[llength $failures]} {
  exit 1
}
puts "clock_tree: PASS: insertion within $insertion_limit ps, skew within $skew_limit ps, offsets within $offset_limit ps"
exit 0
