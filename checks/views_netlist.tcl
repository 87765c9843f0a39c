# Handed netlist against the routed block

proc check_fail {message} {
  puts "views_netlist: FAIL: $message"
  exit 1
}

foreach name {CHECK_NETLIST CHECK_DEF} {
  if {![info exists ::env($name)] || ![file readable $::env($name)]} {
    check_fail "no readable file in $name"
  }
}
set netlist $::env(CHECK_NETLIST)

# Count the routed block's components and supply pins from the head of its DEF
set handle [open $::env(CHECK_DEF)]
set components ""
while {[gets $handle line] >= 0} {
  if {[regexp {^COMPONENTS (\d+) ;} $line -> components]} {
    break
  }
}
close $handle
if {$components eq ""} {
  check_fail "no COMPONENTS count in $::env(CHECK_DEF)"
}

# Link the netlist with the cells' LEF alone, which has the supply pins that Liberty lacks
source [file join [file dirname [file dirname [file normalize [info script]]]] flow setup.tcl]
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
if {[catch {read_verilog $netlist} result]} {
  check_fail "$netlist does not parse: $result"
}
if {[catch {link_design $design} result]} {
  check_fail "$netlist does not link: $result"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  check_fail "$netlist gives no design $design"
}
set instances [llength [$block getInsts]]
puts "views_netlist: $netlist: $instances instances, $components components in $::env(CHECK_DEF)"
if {$instances != $components} {
  check_fail "the cell count of $netlist is $instances, the routed block's $components"
}

# Check each supply pin: on its own net in the netlist with supplies, left out in the other
set supply_ports {}
foreach name {VDD VSS} {
  if {[$block findBTerm $name] ne "NULL"} {
    lappend supply_ports $name
  }
}
set wrong 0
set connected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    set expected [expr {$type eq "POWER" ? "VDD" : "VSS"}]
    if {$net eq "NULL"} {
      set found unconnected
    } else {
      set found [$net getName]
      incr connected
    }
    if {[llength $supply_ports] && $found ne $expected} {
      incr wrong
      if {$wrong <= 10} {
        puts "views_netlist: [$inst getName]/[[$iterm getMTerm] getName] is $found, not on $expected"
      }
    }
  }
}
if {[llength $supply_ports] == 0} {
  if {$connected} {
    check_fail "$netlist has no supply ports but connects $connected supply pins"
  }
  puts "views_netlist: PASS: $netlist parses, holds the routed block's $components cells and no supply connection"
} elseif {[llength $supply_ports] == 2} {
  if {$wrong} {
    check_fail "$wrong supply pins of $netlist are not on their own supply net"
  }
  puts "views_netlist: PASS: $netlist parses, holds the routed block's $components cells and puts its $connected supply pins on VDD and VSS"
} else {
  check_fail "$netlist has the supply port $supply_ports alone"
}
