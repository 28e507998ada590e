# Floorplan and scan targets of the placed or routed banian_msd; ODB, ORDER and EXPECT come from the environment

source flow/scripts/settings.tcl

# Utilization may end at most one point over its target, and is held to that once the design is
# routed. Channels may differ from the plan by a micron.
set utilization_tolerance 1.0
set channel_tolerance 1.0

read_db $::env(ODB)
set order_file $::env(ORDER)
set expected [expr {[info exists ::env(EXPECT)] ? $::env(EXPECT) : ""}]

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set failures 0

# Each item prints one line. An item named in EXPECT may fail; it must not pass unnoticed.
proc result {item passed detail} {
  global expected failures
  if {$item in $expected} {
    if {$passed} {
      puts "FAIL $item: passes now, so it is no longer expected to fail ($detail)"
      incr failures
    } else {
      puts "XFAIL $item: $detail"
    }
  } elseif {$passed} {
    puts "PASS $item: $detail"
  } else {
    puts "FAIL $item: $detail"
    incr failures
  }
}

proc examples {items} {
  return [expr {[llength $items] ? " ([join [lrange $items 0 4] {, }])" : ""}]
}

proc um {value} {
  global dbu
  return [format %.3f [expr {$value / double($dbu)}]]
}

# utilization
set cell_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
  } elseif {[$master isFiller] || [string match DECAP* [$master getName]]} {
    continue
  }
  set cell_area [expr {$cell_area + [$master getWidth] * double([$master getHeight])}]
}
set utilization [expr {100.0 * $cell_area / [$core area]}]
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
set detail [format "%.1f%% of the core, target %.0f%% with %.1f points over" $utilization $target_utilization $utilization_tolerance]
if {$routed} {
  result utilization [expr {$utilization <= $target_utilization + $utilization_tolerance}] $detail
} else {
  puts "INFO utilization: $detail, held after routing"
}

# macros
set found [lmap inst $macros {expr {[[$inst getMaster] getName] eq $macro_master ? $inst : [continue]}}]
set found [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $found]
set orientations [lmap inst $found {$inst getOrient}]
set m4_pitch [[$tech findLayer M4] getPitchY]
set flush 1
foreach inst $found {
  set top [[$inst getBBox] yMax]
  if {$top > [$core yMax] || [$core yMax] - $top >= $m4_pitch} {
    set flush 0
  }
}
result macro_count [expr {[llength $found] == 8}] "[llength $found] instances of $macro_master"
result macro_orientation [expr {$orientations eq {MY R0 MY R0 MY R0 MY R0}}] "west to east: $orientations"
result macro_north [expr {$flush}] "every macro's top edge within one M4 pitch below the core's north edge"

set channels {}
set widths {}
foreach {west east} $found {
  set channel_lx [[$west getBBox] xMax]
  set channel_ux [[$east getBBox] xMin]
  lappend channels [list $channel_lx $channel_ux]
  lappend widths [um [expr {$channel_ux - $channel_lx}]]
}
set in_range [expr {[llength $widths] == 4}]
foreach width $widths {
  if {abs($width - $channel_width) > $channel_tolerance} {
    set in_range 0
  }
}
result macro_channels $in_range "channels of $widths um, planned $channel_width um"

# keep-outs
set halo [expr {round($macro_halo * $dbu)}]
set covered {}
foreach inst $found {
  set box [$inst getBBox]
  lappend covered [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}
proc overlaps {box areas} {
  foreach area $areas {
    lassign $area lx ly ux uy
    if {[$box xMin] < $ux && $lx < [$box xMax] && [$box yMin] < $uy && $ly < [$box yMax]} {
      return 1
    }
  }
  return 0
}
set rows_inside 0
foreach row [$block getRows] {
  incr rows_inside [overlaps [$row getBBox] $covered]
}
set cells_inside 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && [$inst isPlaced]} {
    incr cells_inside [overlaps [$inst getBBox] $covered]
  }
}
result macro_halo [expr {$rows_inside == 0 && $cells_inside == 0}] \
  "$rows_inside rows and $cells_inside cells within [um $halo] um of a macro"

set blocked 0
foreach channel $channels {
  lassign $channel channel_lx channel_ux
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$blockage isSoft] && [$box xMin] <= $channel_lx && [$box xMax] >= $channel_ux && [$box yMax] >= [$core yMax]} {
      incr blocked
      break
    }
  }
}
result channel_blockages [expr {$blocked == [llength $channels] && $blocked > 0}] \
  "$blocked of [llength $channels] channels under a soft blockage"

# pins
set order {south {} west {}}
set stream [open $order_file]
foreach line [split [read $stream] \n] {
  if {$line eq "" || [string index $line 0] eq "#" || $line eq "edge,interface,pin"} {
    continue
  }
  lassign [split $line ,] edge interface pin
  dict lappend order $edge $pin
}
close $stream

set wrong_side {}
set placed {south {} west {}}
dict for {edge pins} $order {
  foreach pin $pins {
    set port [$block findBTerm $pin]
    if {$port eq "NULL" || [llength [$port getBPins]] == 0} {
      lappend wrong_side "$pin (not placed)"
      continue
    }
    set box [[$port getBPins] getBBox]
    if {$edge eq "south" && [$box yMin] == [$die yMin]} {
      dict lappend placed south [list [$box xMin] $pin]
    } elseif {$edge eq "west" && [$box xMin] == [$die xMin]} {
      dict lappend placed west [list [$box yMin] $pin]
    } else {
      lappend wrong_side "$pin (planned $edge)"
    }
  }
}
set unlisted {}
foreach port [$block getBTerms] {
  if {[$port getSigType] ni {POWER GROUND} && [$port getName] ni [concat {*}[dict values $order]]} {
    lappend unlisted [$port getName]
  }
}
result pin_sides [expr {[llength $wrong_side] == 0 && [llength $unlisted] == 0}] \
  "[llength $wrong_side] pins off their planned edge[examples $wrong_side],\
 [llength $unlisted] ports missing from $order_file[examples $unlisted]"

set misplaced {}
dict for {edge entries} $placed {
  set along [lmap entry [lsort -integer -index 0 $entries] {lindex $entry 1}]
  set planned [lmap pin [dict get $order $edge] {expr {$pin in $along ? $pin : [continue]}}]
  foreach actual $along wanted $planned {
    if {$actual ne $wanted} {
      lappend misplaced "$edge: $actual where $order_file has $wanted"
    }
  }
}
result pin_order [expr {[llength $misplaced] == 0}] \
  "[llength $misplaced] pins out of the order of $order_file[examples $misplaced]"

# routing layers
set top_layer [$tech findRoutingLayer [$block getMaxRoutingLayer]]
set top_name [expr {$top_layer eq "NULL" ? "unset" : [$top_layer getName]}]
result routing_layers [expr {$max_routing_layer eq "M7" && $top_name eq "M7" && $min_routing_layer in {M1 M2}}] \
  "flow settings $min_routing_layer to $max_routing_layer, database top layer $top_name"

# scan chains
# A chain is followed from scan_in[i] to a scan_out port. From each net the next scan input is
# searched through up to 32 buffers and inverters, because repair puts them between a flop's
# output and the next scan input, and a flop's output also drives its functional loads. Hold
# repair strings more than six on some links (run 10). The scan stage's AND gate in front of each
# scan_out port is passed too.
proc next_stage {net depth} {
  foreach port [$net getBTerms] {
    if {[string match scan_out* [$port getName]]} {
      return [list port [$port getName]]
    }
  }
  foreach pin [$net getITerms] {
    if {[$pin isInputSignal] && [[$pin getMTerm] getName] eq "SI"} {
      set outputs [lmap term [[$pin getInst] getITerms] {expr {[$term isOutputSignal] ? $term : [continue]}}]
      return [list flop [[lindex $outputs 0] getNet]]
    }
  }
  if {$depth == 0} {
    return {}
  }
  foreach pin [$net getITerms] {
    if {![$pin isInputSignal]} {
      continue
    }
    set inst [$pin getInst]
    set outputs [lmap term [$inst getITerms] {expr {[$term isOutputSignal] ? $term : [continue]}}]
    set inputs [lmap term [$inst getITerms] {expr {[$term isInputSignal] ? $term : [continue]}}]
    set passes [expr {[llength $inputs] == 1 || [string match scan_out*_gate [$inst getName]]}]
    if {$passes && [llength $outputs] == 1 && [[lindex $outputs 0] getNet] ne "NULL"} {
      set found [next_stage [[lindex $outputs 0] getNet] [expr {$depth - 1}]]
      if {[llength $found]} {
        return $found
      }
    }
  }
  return {}
}

proc follow_chain {net} {
  set steps 0
  while {$net ne "NULL" && $steps < 100000} {
    set found [next_stage $net 32]
    if {![llength $found]} {
      return {}
    }
    lassign $found kind next
    if {$kind eq "port"} {
      return [list $next $steps]
    }
    incr steps
    set net $next
  }
  return {}
}
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
if {$scan_flops == 0} {
  result scan_chains 0 "not stitched yet: no scan flops in the design"
} else {
  set chains {}
  set traced 0
  for {set index 0} {$index < $scan_chains} {incr index} {
    set port [$block findBTerm "scan_in\[$index\]"]
    set chain [expr {$port eq "NULL" ? {} : [follow_chain [$port getNet]]}]
    if {[lindex $chain 0] eq "scan_out\[$index\]"} {
      lappend chains "scan_in\[$index\] to [lindex $chain 0] ([lindex $chain 1] flops)"
      incr traced [lindex $chain 1]
    }
  }
  result scan_chains [expr {[llength $chains] == $scan_chains && $traced == $scan_flops}] \
    "[llength $chains] of $scan_chains chains traced from scan_in to the scan_out of the same index, $traced of $scan_flops scan flops on them"
}

puts "floorplan check: $failures failed"
exit [expr {$failures > 0}]
