# scan: scan flops in place of the plain flops, and 16 chains stitched by location

source [file join [file dirname [info script]] settings.tcl]

source $platform/liberty_suppressions.tcl
foreach file [liberty_files SS] {
  read_liberty $file
}
read_db $build/place.odb
read_constraints constraints/func.sdc
source $platform/setRC.tcl
set_wire_rc -clock -layer M5

set block [ord::get_db_block]
set db [ord::get_db]
set port_buffer [$db findMaster BUFx2_ASAP7_75t_L]

# dbInst swapMaster refuses a master with more pins, so each flop is rebuilt in place
# under its own name, with its nets and placement.
proc rebuild_as {inst master} {
  set block [ord::get_db_block]
  set name [$inst getName]
  set origin [$inst getLocation]
  set orient [$inst getOrient]
  set status [$inst getPlacementStatus]
  foreach pin {CLK D QN} {
    set net($pin) [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set twin [odb::dbInst_create $block $master $name]
  $twin setOrient $orient
  $twin setLocation {*}$origin
  $twin setPlacementStatus $status
  foreach pin {CLK D QN} {
    if {$net($pin) ne "NULL"} {
      [$twin findITerm $pin] connect $net($pin)
    }
  }
  return $twin
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc port_y {name} {
  set box [[[ord::get_db_block] findBTerm $name] getBBox]
  return [expr {([$box yMin] + [$box yMax]) / 2}]
}

# A port buffer goes to the core edge level with its pin, and is legalized later.
proc add_port_buffer {name port input_net output_net} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block $::port_buffer $name]
  [$buffer findITerm A] connect $input_net
  [$buffer findITerm Y] connect $output_net
  set core [$block getCoreArea]
  set y [expr {min(max([port_y $port], [$core yMin]), [$core yMax] - [$::port_buffer getHeight])}]
  $buffer setLocation [$core xMin] $y
  $buffer setPlacementStatus PLACED
}

# The net that the logic sees behind an input port: the output of its port buffer, or a new
# buffer's output where the port has no loads yet.
proc buffered_input {port_name} {
  set block [ord::get_db_block]
  set port_net [[$block findBTerm $port_name] getNet]
  set loads [$port_net getITerms]
  if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    return [[[[lindex $loads 0] getInst] findITerm Y] getNet]
  }
  if {[llength $loads] == 0} {
    # Brackets in a new name come back escaped from a SPEF and no longer match (run 10).
    set name [string map {[ "" ] ""} $port_name]
    set net [odb::dbNet_create $block ${name}_buffered]
    add_port_buffer ${name}_buffer $port_name $port_net $net
    return $net
  }
  return $port_net
}

# An AND gate at the port's edge passes the chain only while scan_en is high.
set scan_out_gate [$db findMaster AND2x2_ASAP7_75t_L]
proc gate_scan_out {name port chain_net} {
  set block [ord::get_db_block]
  set gate [odb::dbInst_create $block $::scan_out_gate $name]
  set net [odb::dbNet_create $block ${name}_out]
  [$gate findITerm A] connect $chain_net
  [$gate findITerm B] connect [buffered_input scan_en]
  [$gate findITerm Y] connect $net
  set core [$block getCoreArea]
  set y [expr {min(max([port_y $port], [$core yMin]), [$core yMax] - [$::scan_out_gate getHeight])}]
  $gate setLocation [$core xMin] $y
  $gate setPlacementStatus PLACED
  return $net
}

proc is_tie {inst} {
  return [string match TIE* [[$inst getMaster] getName]]
}

proc drop_tie {tie} {
  foreach iterm [$tie getITerms] {
    if {[$iterm isOutputSignal]} {
      set net [$iterm getNet]
    }
  }
  if {$net eq "NULL"} {
    odb::dbInst_destroy $tie
  } elseif {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $net
  }
}

# A new buffer drives the given input pins from the middle of their cells. Its own input is
# returned for the level above.
proc drive {name master loads} {
  set block [ord::get_db_block]
  set net [odb::dbNet_create $block $name]
  set buffer [odb::dbInst_create $block $master ${name}_buffer]
  [$buffer findITerm Y] connect $net
  set x 0
  set y 0
  foreach load $loads {
    $load connect $net
    lassign [center [$load getInst]] load_x load_y
    set x [expr {$x + $load_x}]
    set y [expr {$y + $load_y}]
  }
  $buffer setLocation [expr {$x / [llength $loads]}] [expr {$y / [llength $loads]}]
  $buffer setPlacementStatus PLACED
  return [$buffer findITerm A]
}

# scan flops
# SDFHx1 to x4 have only QN, like the DFFHQN flops they replace, so the chains invert at every
# stage. The reset synchronizers' first stages have an asynchronous clear and no scan twin, so they
# stay out, as does every other register without one.
set scan_flops {}
foreach inst [$block getInsts] {
  if {[regexp {^DFFHQNx([1-3])_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> drive vt]} {
    lappend scan_flops [rebuild_as $inst [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]]
  }
}
set left_out {}
foreach cell [all_registers -cells] {
  set master [get_property $cell ref_name]
  if {![string match SDFH* $master] && ![[$db findMaster $master] isBlock]} {
    lappend left_out "[get_full_name $cell] ($master)"
  }
}
puts "Scan flops: [llength $scan_flops]; registers left out: [llength $left_out]"
foreach line $left_out {
  puts "  $line"
}

# chain order
# The flops are cut into 16 horizontal strips of equal count. Each chain runs east along one half
# of its strip and returns west along the other, so that it starts and ends at the west edge, and
# the strips go to the chains in the order of their scan_in pins.
set placed {}
foreach flop $scan_flops {
  lappend placed [list $flop {*}[center $flop]]
}
set placed [lsort -integer -index 2 $placed]
set chains_by_pin {}
for {set c 0} {$c < $scan_chains} {incr c} {
  lappend chains_by_pin [list $c [port_y "scan_in\[$c\]"]]
}
set chains_by_pin [lsort -integer -index 1 $chains_by_pin]

set total [llength $placed]
set start 0
set chain_text {}
for {set strip 0} {$strip < $scan_chains} {incr strip} {
  set c [lindex $chains_by_pin $strip 0]
  set length [expr {$total / $scan_chains + ($strip < $total % $scan_chains)}]
  set members [lrange $placed $start [expr {$start + $length - 1}]]
  incr start $length
  set half [expr {$length / 2}]
  set outward [lrange $members 0 [expr {$half - 1}]]
  set back [lrange $members $half end]
  if {[port_y "scan_in\[$c\]"] > [port_y "scan_out\[$c\]"]} {
    lassign [list $back $outward] outward back
  }
  set order [concat [lsort -integer -index 1 $outward] [lsort -integer -decreasing -index 1 $back]]

  # stitch
  set previous [buffered_input "scan_in\[$c\]"]
  set names {}
  foreach entry $order {
    set flop [lindex $entry 0]
    [$flop findITerm SI] connect $previous
    set output [$flop findITerm QN]
    if {[$output getNet] eq "NULL"} {
      $output connect [odb::dbNet_create $block "[$flop getName]_scan"]
    }
    set previous [$output getNet]
    lappend names [string map {\\ ""} [$flop getName]]
  }

  # scan_out is tied low in the RTL: the tie gives way to the last flop, gated by scan_en
  # The interface keeps scan_out at 0 in functional mode. Run 10 drove it from the last flop alone,
  # so it toggled with the design and the gate-level bench failed on it.
  set previous [gate_scan_out "scan_out${c}_gate" "scan_out\[$c\]" $previous]
  set port_net [[$block findBTerm "scan_out\[$c\]"] getNet]
  set driver [$port_net getFirstOutput]
  if {$driver ne "NULL" && [is_tie [$driver getInst]]} {
    set tie [$driver getInst]
    $driver disconnect
    drop_tie $tie
    add_port_buffer "scan_out${c}_buffer" "scan_out\[$c\]" $previous $port_net
  } elseif {$driver ne "NULL"} {
    set input [[$driver getInst] findITerm A]
    set tie_net [$input getNet]
    set tie [[$tie_net getFirstOutput] getInst]
    if {![is_tie $tie]} {
      error "scan_out\[$c\] is driven by [[$driver getInst] getName], not by a tie"
    }
    $input connect $previous
    drop_tie $tie
  } else {
    add_port_buffer "scan_out${c}_buffer" "scan_out\[$c\]" $previous $port_net
  }

  set text "chain $c scan_in\[$c\] scan_out\[$c\] length $length parity [expr {$length % 2}]\n"
  foreach name $names {
    append text "  $name\n"
  }
  dict set chain_text $c $text
  puts "Chain $c: $length flops"
}

# scan enable tree
# Left to repair_design, the enable net of 16,000 pins became a string of 25 buffers (3 ns at
# SS). It gets a tree instead: a buffer for each 12 um square of flops (32 loads at most, the
# flow's fanout limit), one for each 30 um square of those, one for each 120 um square of the
# second level, and a root, fed from the scan_en port. With 60 um squares and no third level, each
# second-level buffer drove about 40 leaves, and routed, their inputs saw 393 ps at SS against the
# 320 ps limit (run 22).
proc grid_groups {pins pitch} {
  set groups {}
  foreach pin $pins {
    lassign [center [$pin getInst]] x y
    dict lappend groups "[expr {$x / $pitch}],[expr {$y / $pitch}]" $pin
  }
  return [dict values $groups]
}

# Placement buffered the clock gates' test enables as a string of small buffers from scan_en, one
# BUFx2 driving gates 110 um apart (579 ps at SS in run 17). Those enables join the tree's leaves
# beside the flops, and the buffers left without loads are removed.
proc scan_enable_source {pin} {
  set net [$pin getNet]
  set string {}
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]]} {
      return [list [expr {[[lindex [$net getBTerms] 0] getName] eq "scan_en"}] $string]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      return [list 0 {}]
    }
    lappend string [$driver getInst]
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return [list 0 {}]
}

set enable_pins [lmap flop $scan_flops {$flop findITerm SE}]
set gate_buffers {}
set gate_count 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set pin [$inst findITerm SE]
  lassign [scan_enable_source $pin] from_scan_en string
  if {!$from_scan_en} {
    error "The test enable of clock gate [$inst getName] is not driven from scan_en through buffers"
  }
  $pin disconnect
  lappend enable_pins $pin
  lappend gate_buffers {*}$string
  incr gate_count
}
set removed 0
# A string is removed from its far end, one buffer a pass.
while {1} {
  set freed 0
  foreach net [$block getNets] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [llength [$net getITerms]] != 1 || [llength [$net getBTerms]]} {
      continue
    }
    set inst [$driver getInst]
    if {[lsearch -exact $gate_buffers $inst] >= 0} {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      incr removed
      incr freed
    }
  }
  if {!$freed} {
    break
  }
}
puts "Clock gate test enables on the scan enable tree: $gate_count; buffers removed: $removed"

set leaf_inputs {}
foreach group [grid_groups $enable_pins [ord::microns_to_dbu 12]] {
  for {set first 0} {$first < [llength $group]} {incr first 32} {
    set loads [lrange $group $first [expr {$first + 31}]]
    lappend leaf_inputs [drive scan_enable_leaf_[llength $leaf_inputs] [$db findMaster BUFx6f_ASAP7_75t_L] $loads]
  }
}
set region_inputs {}
foreach group [grid_groups $leaf_inputs [ord::microns_to_dbu 30]] {
  lappend region_inputs [drive scan_enable_region_[llength $region_inputs] [$db findMaster BUFx12f_ASAP7_75t_L] $group]
}
set zone_inputs {}
foreach group [grid_groups $region_inputs [ord::microns_to_dbu 120]] {
  lappend zone_inputs [drive scan_enable_zone_[llength $zone_inputs] [$db findMaster BUFx16f_ASAP7_75t_L] $group]
}
[drive scan_enable_root [$db findMaster BUFx16f_ASAP7_75t_L] $zone_inputs] connect [buffered_input scan_en]

# chain list
set chain_file [open $build/scan_chains.txt w]
puts $chain_file "# chain, ports, length, inversion parity (1: scan_out is the inverse of scan_in), flops from scan_in"
foreach c [lsort -integer [dict keys $chain_text]] {
  puts -nonewline $chain_file [dict get $chain_text $c]
}
close $chain_file

# legalize
global_connect
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose

write_db $build/scan.odb
