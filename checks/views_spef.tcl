# Handed parasitics read with the final netlist

proc check_fail {message} {
  puts "views_spef: FAIL: $message"
  exit 1
}

foreach name {CHECK_SPEF CHECK_NETLIST} {
  if {![info exists ::env($name)] || ![file readable $::env($name)]} {
    check_fail "no readable file in $name"
  }
}
set spef $::env(CHECK_SPEF)

if {[info commands set_thread_count] eq ""} {
  proc set_thread_count {count} {}
}
source [file join [file dirname [file dirname [file normalize [info script]]]] flow setup.tcl]
foreach lib [corner_libraries ss] {
  read_liberty $lib
}
read_verilog $::env(CHECK_NETLIST)
link_design $design

# Read the file: any warning is a name that the netlist lacks or an unread line
sta::redirect_string_begin
set status [catch {read_spef $spef} result]
set messages [sta::redirect_string_end]
if {$status} {
  check_fail "$spef stops with: $result"
}
set faults [regexp -all -inline -line {^.*(Warning|Error).*$} $messages]
if {[llength $faults]} {
  foreach {line kind} [lrange $faults 0 19] {
    puts "views_spef: $line"
  }
  check_fail "$spef gives [expr {[llength $faults] / 2}] warnings or errors with $::env(CHECK_NETLIST)"
}

# Every driver that has a load must be annotated; an output that drives
# nothing, such as the spare output of a half adder, has no wire to extract
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set report [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $report -> listed]} {
  puts $report
  check_fail "no count of unannotated drivers in the annotation report"
}
set unloaded 0
set unannotated {}
foreach line [split $report "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} {
    continue
  }
  set escaped [string map {[ \\[ ] \\]} $name]
  set pin [get_pins -quiet $name]
  foreach lookup [list [list get_pins $escaped] [list get_ports $name] [list get_ports $escaped]] {
    if {$pin eq ""} {
      set pin [{*}[lindex $lookup 0] -quiet [lindex $lookup 1]]
    }
  }
  if {$pin eq ""} {
    check_fail "unparsed line of the annotation report: $line"
  }
  set net [get_nets -quiet -of_objects $pin]
  set loads {}
  if {$net ne ""} {
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  }
  if {[llength $loads] == 0} {
    incr unloaded
  } else {
    lappend unannotated $name
  }
}
if {[llength $unannotated]} {
  puts "views_spef: unannotated drivers with loads: [lrange $unannotated 0 9]"
  check_fail "$spef leaves [llength $unannotated] driven nets unannotated"
}
puts "views_spef: $listed drivers unannotated, every one without a load ($unloaded)"
puts "views_spef: PASS: $spef reads with $::env(CHECK_NETLIST) without a warning and annotates every driven net"
