# Clock insertion, skew and offsets

set check_name clock_tree
source [file join [file dirname [file normalize [info script]]] clock_views.tcl]

set insertion_limit 350.0
set skew_limit 80.0
set offset_limit 150.0
set offset_tolerance 15.0
set offset_clock clk_otn
set offsets_file [check_setting CHECK_OFFSETS ""]
set table_file [check_setting OFFSET_TABLE doc/offset_table.rst]
if {$check_corners ne "ss ff"} {
  check_fail "the check times SS and FF in one session (CHECK_CORNERS is '$check_corners')"
}

# Read the scheduled offsets: sink pattern, offset at SS in ps, path served, path that pays
if {$offsets_file eq "" || ![file exists $offsets_file]} {
  check_fail "no offset schedule at '$offsets_file'"
}
set schedule {}
set handle [open $offsets_file]
set number 0
foreach line [split [read $handle] "\n"] {
  incr number
  if {[regexp {^\s*(#|$)} $line]} {
    continue
  }
  set fields [split $line "\t"]
  if {[llength $fields] != 4 || ![string is double -strict [lindex $fields 1]]} {
    check_fail "$offsets_file:$number: unparsed line: $line"
  }
  lappend schedule $fields
}
close $handle
if {[llength $schedule] == 0} {
  check_fail "$offsets_file schedules no offset"
}
puts "clock_tree: [llength $schedule] scheduled offsets read from $offsets_file"

open_clock_views clock_tree

# Give each sink its scheduled offset, from the first pattern that names its instance
proc scheduled_offset {pin} {
  global schedule pattern_hits
  set instance [get_full_name [get_cells -of_objects $pin]]
  foreach entry $schedule {
    lassign $entry pattern offset served pays
    if {[string match $pattern $instance]} {
      dict incr pattern_hits $pattern
      return [list $offset $served $pays]
    }
  }
  return {}
}

# Read the early and late arrival of a clock's rising edge at a sink in one corner
proc sink_arrival {pin clock corner} {
  sta::redirect_string_begin
  report_arrival -scene $corner $pin
  set text [sta::redirect_string_end]
  foreach line [split $text "\n"] {
    if {[regexp {^\((\S+) \^\) r (\S+):(\S+) f (\S+):(\S+)} $line -> name rise_min rise_max fall_min fall_max]
        && $name eq $clock} {
      if {$rise_max ne "---"} {
        return [list $rise_min $rise_max]
      }
      if {$fall_max ne "---"} {
        return [list $fall_min $fall_max]
      }
    }
  }
  return ""
}

set failures {}
set pattern_hits [dict create]
set offset_rows [dict create]
set references [dict create]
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
    lappend offsets [expr {$clock eq $offset_clock ? [scheduled_offset $pin] : {}}]
  }

  foreach corner {ss ff} {
    set arrivals {}
    set early_arrivals {}
    set unread 0
    foreach pin $pins {
      set arrival [sink_arrival $pin $clock $corner]
      if {$arrival eq ""} {
        incr unread
        if {$unread <= 5} {
          puts "clock_tree: no arrival of $clock at [get_full_name $pin] at $corner"
        }
        set arrival {0.0 0.0}
      }
      lappend early_arrivals [lindex $arrival 0]
      lappend arrivals [lindex $arrival 1]
    }
    if {$unread} {
      check_fail "$unread sinks of $clock have no arrival at $corner"
    }

    # Take the mean of the sinks without an offset as the reference
    set sum 0.0
    set early_sum 0.0
    set count 0
    foreach arrival $arrivals early $early_arrivals offset $offsets {
      if {$offset eq ""} {
        set sum [expr {$sum + $arrival}]
        set early_sum [expr {$early_sum + $early}]
        incr count
      }
    }
    if {$count == 0} {
      check_fail "every sink of $clock has a scheduled offset, so none gives the reference"
    }
    set reference [expr {$sum / $count}]
    dict set references $clock $corner [list [expr {$early_sum / $count}] $reference]

    # Measure skew beyond the offsets as scheduled at SS, and offsets from the reference
    set adjusted {}
    foreach pin $pins arrival $arrivals offset $offsets {
      set scheduled [expr {$offset eq "" ? 0.0 : [lindex $offset 0]}]
      lappend adjusted [expr {$arrival - $scheduled}]
      if {$offset ne ""} {
        set name [get_full_name $pin]
        dict set offset_rows $name schedule $offset
        dict set offset_rows $name $corner [expr {$arrival - $reference}]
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

# Hold each offset within the tolerance of its schedule. The schedule is set at
# SS, and at FF it is scaled by the ratio of the reference insertions, since
# the offset is built of the same cells and wires as the tree.
foreach entry $schedule {
  set pattern [lindex $entry 0]
  if {![dict exists $pattern_hits $pattern]} {
    lappend failures "offset pattern $pattern names no $offset_clock sink"
  }
}
if {[dict size $offset_rows] == 0} {
  check_fail "no $offset_clock sink has a scheduled offset"
}
set fast_scale [expr {[lindex [dict get $references $offset_clock ff] 1] / [lindex [dict get $references $offset_clock ss] 1]}]
puts [format "clock_tree: offsets at FF are scheduled at %.3f of their SS value" $fast_scale]
dict for {pin row} $offset_rows {
  set scheduled [lindex [dict get $row schedule] 0]
  dict set offset_rows $pin scheduled_ss $scheduled
  dict set offset_rows $pin scheduled_ff [expr {$scheduled * $fast_scale}]
  puts [format "clock_tree: offset %-44s ss %7.1f of %7.1f  ff %7.1f of %7.1f ps" $pin \
    [dict get $row ss] $scheduled [dict get $row ff] [expr {$scheduled * $fast_scale}]]
  if {abs($scheduled) > $offset_limit} {
    lappend failures "scheduled offset of $pin is [format %.1f $scheduled] ps, over $offset_limit ps"
  }
  foreach corner {ss ff} {
    set measured [dict get $row $corner]
    set target [dict get $offset_rows $pin scheduled_$corner]
    if {abs($measured) > $offset_limit} {
      lappend failures "offset of $pin at $corner is [format %.1f $measured] ps, over $offset_limit ps"
    }
    if {abs($measured - $target) > $offset_tolerance} {
      lappend failures [format "offset of %s at %s is %.1f ps, outside %.1f +/- %.1f ps" $pin $corner $measured \
        $target $offset_tolerance]
    }
  }
}

# Time the paths at each offset sink: the read from the sink, and setup and
# hold into its inputs
proc sink_inputs {pin} {
  set cell [get_cells -of_objects $pin]
  set inputs {}
  foreach input [get_pins -of_objects $cell -filter "direction == input"] {
    if {[get_full_name $input] ne [get_full_name $pin] && [llength [get_fanin -to $input -flat -startpoints_only]]} {
      lappend inputs $input
    }
  }
  return $inputs
}

proc worst_slack {corner delay args} {
  set paths [find_timing_paths -path_delay $delay -scenes $corner -group_path_count 1 -endpoint_path_count 1 {*}$args]
  set worst ""
  foreach path $paths {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  if {$worst eq ""} {
    check_fail "no timed path for $corner $delay $args"
  }
  return $worst
}

proc sink_slacks {pin} {
  set inputs [sink_inputs $pin]
  if {[llength $inputs] == 0} {
    check_fail "no input of [get_full_name $pin]'s cell is driven"
  }
  return [list \
    [worst_slack ss max -from $pin] \
    [worst_slack ff min -to $inputs] \
    [worst_slack ss max -to $inputs]]
}

# Count the hold buffers, as repair names them, in series on a net's driver side
proc hold_buffers_behind {net} {
  set count 0
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match hold* [$driver getName]]} {
      break
    }
    incr count
    set net [[$driver findITerm A] getNet]
  }
  return $count
}

proc input_hold_buffers {pin} {
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  set count 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getMTerm] getName] ne "clk"} {
      incr count [hold_buffers_behind [$iterm getNet]]
    }
  }
  return $count
}

# Time the zero-offset case by moving each offset sink's arrival to the
# reference of the corner. The cell that drives the sink alone is derated
# early and late until the sink's arrivals equal the reference means, and the
# arrivals are read back to see that they do. Cell delay scales with the
# derate, so two trial factors give the one that is needed.
proc sink_driver {pin} {
  set net [get_nets -of_objects $pin]
  set loads [get_pins -of_objects $net -filter "direction == input"]
  set drivers [get_pins -of_objects $net -filter "direction == output"]
  if {[llength $loads] != 1 || [llength $drivers] != 1} {
    check_fail "[get_full_name $pin] has no clock driver of its own, so its offset cannot be taken out"
  }
  return [get_cells -of_objects $drivers]
}

proc place_at_reference {corner} {
  global offset_rows references offset_clock
  lassign [dict get $references $offset_clock $corner] early late
  dict for {name row} $offset_rows {
    set pin [get_pins $name]
    set driver [sink_driver $pin]
    foreach side {early late} index {0 1} target [list $early $late] {
      set_timing_derate -$side -cell_delay 1.0 $driver
      set base [lindex [sink_arrival $pin $offset_clock $corner] $index]
      set_timing_derate -$side -cell_delay 2.0 $driver
      set per_unit [expr {[lindex [sink_arrival $pin $offset_clock $corner] $index] - $base}]
      if {$per_unit <= 0.0} {
        check_fail "derating [get_full_name $driver] does not move the arrival at $name"
      }
      set factor [expr {1.0 + ($target - $base) / $per_unit}]
      if {$factor <= 0.0} {
        check_fail "no derate of [get_full_name $driver] brings $name to the $corner reference"
      }
      set_timing_derate -$side -cell_delay $factor $driver
      set arrival [lindex [sink_arrival $pin $offset_clock $corner] $index]
      if {abs($arrival - $target) > 0.5} {
        check_fail "$name arrives at $arrival ps ($side, $corner), not at the reference $target ps"
      }
    }
  }
}

dict for {name row} $offset_rows {
  set driver [sink_driver [get_pins $name]]
  dict set offset_rows $name driver [list [get_full_name $driver] [get_property $driver ref_name]]
  dict set offset_rows $name slacks [sink_slacks [get_pins $name]]
  dict set offset_rows $name hold_buffers [input_hold_buffers [get_pins $name]]
}
place_at_reference ss
dict for {name row} $offset_rows {
  set slacks [sink_slacks [get_pins $name]]
  dict set offset_rows $name zero [lreplace $slacks 1 1 ""]
}
place_at_reference ff
dict for {name row} $offset_rows {
  set zero [dict get $offset_rows $name zero]
  dict set offset_rows $name zero [lreplace $zero 1 1 [lindex [sink_slacks [get_pins $name]] 1]]
}
dict for {name row} $offset_rows {
  lassign [dict get $row slacks] read hold setup
  lassign [dict get $row zero] read_zero hold_zero setup_zero
  puts [format "clock_tree: slack %-44s read %6.1f (%6.1f at 0)  input hold ff %6.1f (%6.1f)  input setup %6.1f (%6.1f)  hold buffers %d" \
    $name $read $read_zero $hold $hold_zero $setup $setup_zero [dict get $row hold_buffers]]
}

# Name the layout by the content of its files, so that the same layout writes the same table
proc file_digest {file} {
  if {[catch {exec sha256sum $file} result]} {
    check_fail "no SHA-256 of $file: $result"
  }
  return [lindex $result 0]
}

set spef_files [lsort -unique [lmap corner $check_corners {corner_spef $corner}]]
set spef_names [join [lmap file $spef_files {format "%s (SHA-256 %s)" $file [file_digest $file]}] ", "]

# Write the offset table
set handle [open $table_file w]
puts $handle ".. Generated by checks/clock_tree.tcl from $def_file (SHA-256 [file_digest $def_file]), with parasitics from $spef_names."
puts $handle ".. Do not edit by hand.\n"
puts $handle "Clock offsets\n=============\n"
puts $handle "Each offset is the late arrival of a $offset_clock sink less the mean late arrival of the"
puts $handle "$offset_clock sinks that have no scheduled offset. A negative offset clocks the sink early. The"
puts $handle "offset is scheduled at the slow corner (SS), and at the fast corner (FF) the schedule is scaled"
puts $handle [format "by %.3f, the ratio of the reference arrivals at FF and SS. Each measured offset must lie" $fast_scale]
puts $handle "within [format %.0f $offset_tolerance] ps of its schedule.\n"
puts $handle "Slacks are the worst of the paths that the offset serves and pays for: setup at SS of the"
puts $handle "read from the SRAM into the read register, hold at FF into the SRAM's inputs, and setup at SS"
puts $handle "into the SRAM's inputs. The zero-offset slacks were timed again in the same session, after"
puts $handle "the cell that drives each SRAM clock pin alone was derated (set_timing_derate on the instance,"
puts $handle "early and late) until the pin's early and late arrivals equalled the reference means of the"
puts $handle "corner, which the check reads back. Hold buffers are those that repair put in series on the"
puts $handle "SRAM's input nets, counted from the netlist. The driver is the cell that drives the SRAM"
puts $handle "clock pin: the SRAM's clock gate where it has one, with the offset built in the tree above it.\n"
puts $handle ".. list-table::\n   :header-rows: 1\n"
puts $handle "   * - Sink\n     - Driver\n     - Scheduled SS / FF (ps)\n     - Measured SS / FF (ps)\n     - Path served\n     - Path that pays"
puts $handle "     - Read setup SS, with / at zero (ps)\n     - Input hold FF, with / at zero (ps)"
puts $handle "     - Input setup SS, with / at zero (ps)\n     - Hold buffers on inputs"
dict for {name row} $offset_rows {
  lassign [dict get $row schedule] offset served pays
  lassign [dict get $row slacks] read hold setup
  lassign [dict get $row zero] read_zero hold_zero setup_zero
  puts $handle "   * - ``$name``"
  puts $handle "     - ``[lindex [dict get $row driver] 0]`` ([lindex [dict get $row driver] 1])"
  puts $handle [format "     - %.0f / %.1f" [dict get $row scheduled_ss] [dict get $row scheduled_ff]]
  puts $handle [format "     - %.1f / %.1f" [dict get $row ss] [dict get $row ff]]
  puts $handle "     - $served"
  puts $handle "     - $pays"
  puts $handle [format "     - %.1f / %.1f" $read $read_zero]
  puts $handle [format "     - %.1f / %.1f" $hold $hold_zero]
  puts $handle [format "     - %.1f / %.1f" $setup $setup_zero]
  puts $handle "     - [dict get $row hold_buffers]"
}
close $handle
puts "clock_tree: wrote $table_file"

foreach failure $failures {
  puts "clock_tree: FAIL: $failure"
}
if {[llength $failures]} {
  exit 1
}
puts "clock_tree: PASS: insertion within $insertion_limit ps, skew within $skew_limit ps, offsets within $offset_limit ps and within $offset_tolerance ps of their schedule"
exit 0
