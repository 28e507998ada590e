# Asynchronous reset cone on the synthesized netlist: the flops with an asynchronous clear or set may
# reach, through logic, only the flops of the reset synchronizers. Any other register, clock gate enable
# or macro pin in the cone would see a reset assertion between clock edges.
#
# DESIGN_DB: the database to read. ALLOW: instance name prefixes of the synchronizers.
# EDIT: an optional Tcl file sourced on the loaded database before the check, for the bad case.

set design_db $::env(DESIGN_DB)
set allow [split $::env(ALLOW) " "]
read_db $design_db
set block [ord::get_db_block]
if {[info exists ::env(EDIT)] && $::env(EDIT) ne ""} {
  source $::env(EDIT)
}

proc is_sequential {master} {
  if {[$master isBlock]} {
    return 1
  }
  foreach mterm [$master getMTerms] {
    if {[$mterm getIoType] eq "INPUT" && [string toupper [$mterm getName]] eq "CLK"} {
      return 1
    }
  }
  return 0
}

proc is_async_cleared {master} {
  foreach mterm [$master getMTerms] {
    if {[string toupper [$mterm getName]] in {RESETN SETN RESET SET}} {
      return 1
    }
  }
  return 0
}

proc allowed {name} {
  foreach prefix $::allow {
    if {[string first $prefix $name] == 0} {
      return 1
    }
  }
  return 0
}

# sources
set sources {}
foreach inst [$block getInsts] {
  if {[is_async_cleared [$inst getMaster]]} {
    lappend sources $inst
  }
}
if {[llength $sources] == 0} {
  puts "FAIL no flop with an asynchronous clear or set found in $design_db"
  exit 1
}

# cone through combinational cells
set queue {}
array set seen_net {}
foreach inst $sources {
  puts "source [$inst getName] ([[$inst getMaster] getName])"
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL"} {
      lappend queue $net
    }
  }
}

set endpoints {}
set cells 0
while {[llength $queue] > 0} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  set net_name [$net getName]
  if {[info exists seen_net($net_name)]} {
    continue
  }
  set seen_net($net_name) 1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[is_sequential $master]} {
      lappend endpoints "[$inst getName]/[[$iterm getMTerm] getName] ([$master getName])"
      continue
    }
    incr cells
    foreach out [$inst getITerms] {
      if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
        lappend queue [$out getNet]
      }
    }
  }
  if {[llength [$net getBTerms]] > 0} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend endpoints "port [$bterm getName]"
      }
    }
  }
}

# verdict
set bad 0
foreach endpoint [lsort -unique $endpoints] {
  if {[string match "port *" $endpoint] || ![allowed $endpoint]} {
    puts "reached $endpoint"
    incr bad
  } else {
    puts "allowed $endpoint"
  }
}
puts "[llength $sources] cleared flops, [array size seen_net] nets and $cells cells in their cone"
if {$bad > 0} {
  puts "FAIL $bad pins outside the reset synchronizers depend on an asynchronously cleared flop"
  exit 1
}
puts "PASS the asynchronously cleared flops reach only the reset synchronizers"
