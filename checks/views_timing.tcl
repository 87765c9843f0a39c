# Port slacks of the flat block or of its timing model

proc check_fail {message} {
  puts "views_timing: FAIL: $message"
  exit 1
}

foreach name {CHECK_SIDE CHECK_CORNER CHECK_NETLIST CHECK_TOP CHECK_SDC CHECK_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    check_fail "$name is not set"
  }
}
set side $::env(CHECK_SIDE)
set corner $::env(CHECK_CORNER)
set tag "$corner $side"
foreach file [list $::env(CHECK_NETLIST) $::env(CHECK_SDC)] {
  if {![file readable $file]} {
    check_fail "cannot read $file"
  }
}

# Read the cells: the flat block takes the flow's files of its corner, the model its own file
if {$side eq "flat"} {
  # OpenSTA alone has no thread setting, which the flow's settings make
  if {[info commands set_thread_count] eq ""} {
    proc set_thread_count {count} {}
  }
  source [file join [file dirname [file dirname [file normalize [info script]]]] flow setup.tcl]

  # Add the typical corner as the views add it, since no layout stage loads it
  dict set corner_files tt [list TT 211120 220122 220123]
  if {![dict exists $corner_files $corner]} {
    check_fail "$corner is none of the corners [dict keys $corner_files]"
  }
  foreach lib [corner_libraries $corner] {
    if {![file readable $lib]} {
      check_fail "cannot read $lib"
    }
    read_liberty $lib
  }
  puts "views_timing: $tag: read the cells, [llength [corner_libraries $corner]] files"
} elseif {$side eq "model"} {
  if {![file readable $::env(CHECK_LIBERTY)]} {
    check_fail "cannot read $::env(CHECK_LIBERTY)"
  }
  read_liberty $::env(CHECK_LIBERTY)
} else {
  check_fail "unknown side '$side'"
}
read_verilog $::env(CHECK_NETLIST)
link_design $::env(CHECK_TOP)
puts "views_timing: $tag: linked $::env(CHECK_TOP) from $::env(CHECK_NETLIST)"

# Read the corner's parasitics: any warning is a name that the netlist lacks or an unread line
if {$side eq "flat"} {
  set spef $::env(CHECK_SPEF)
  if {![file readable $spef]} {
    check_fail "cannot read $spef"
  }
  sta::redirect_string_begin
  set status [catch {read_spef $spef} result]
  set messages [sta::redirect_string_end]
  if {$status} {
    check_fail "$spef stops with: $result"
  }
  foreach line [split $messages "\n"] {
    if {[regexp {Warning|Error} $line]} {
      check_fail "$spef: $line"
    }
  }

  # Count the drivers left without parasitics
  sta::redirect_string_begin
  report_parasitic_annotation
  set report [sta::redirect_string_end]
  if {![regexp {Found (\d+) unannotated drivers} $report -> unannotated]} {
    check_fail "no count of unannotated drivers in the annotation report of $spef"
  }
  puts "views_timing: $tag: read $spef, $unannotated drivers unannotated"
}

# Fail on a constraint that names nothing
sta::redirect_string_begin
read_sdc $::env(CHECK_SDC)
set messages [sta::redirect_string_end]
foreach line [split $messages "\n"] {
  if {[regexp {Warning|Error} $line]} {
    check_fail "$::env(CHECK_SDC): $line"
  }
}

# Write the worst setup and hold slack from each input and to each output
set out [open $::env(CHECK_OUT) w]
set ports 0
foreach object [get_ports *] {
  set port [get_full_name $object]
  set direction [get_property $object direction]
  set row [list $port $direction]
  foreach delay {max min} {
    if {$direction eq "input"} {
      set paths [find_timing_paths -from $object -path_delay $delay]
    } else {
      set paths [find_timing_paths -to $object -path_delay $delay]
    }
    if {[llength $paths]} {
      lappend row [format %.3f [get_property [lindex $paths 0] slack]]
    } else {
      lappend row none
    }
  }
  puts $out $row
  incr ports
}
close $out
puts "views_timing: $tag: $ports ports timed"
