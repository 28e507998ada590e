# eco: slew, setup and hold repair on the routed block, one corner a session (ECO_STEP)
#
# The steps run in this order, each reading the database that the one before wrote:
#   setup  (SS): slew on extracted wires, electrical repair, setup repair
#   hold   (FF): hold repair
#   typical (TT): hold repair at TT
#   finish (SS): setup read again after the hold buffers, legalisation, and the global route of
#                the changed nets (eco_placed.odb)
# With SS, TT and FF in one session, csr_clk took the slow latency up to its gate at FF too, and
# run 18's repair read hold at -194.0 ps where sign-off read -39.7. eco_route.tcl routes the changed
# nets in detail in a session of its own.

source [file join [file dirname [info script]] settings.tcl]

set step $::env(ECO_STEP)
set corner [dict get {setup SS hold FF typical TT finish SS} $step]
set input [dict get {setup final hold eco_setup typical eco_hold finish eco_typical} $step]

source $platform/liberty_suppressions.tcl
define_corners $corner
foreach file [liberty_files $corner] {
  read_liberty -corner $corner $file
}
read_db $build/$input.odb
source $platform/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
unset_dont_use [get_lib_cells */SDFH*]
set_wire_rc -clock -layer M5
set block [ord::get_db_block]
set reports $build/reports

# starting point
# The routed database's cells and nets are written down by the first step, so that the last one
# can tell what changed: cells are locked around legalisation, so that only the new and resized
# ones move, and a net that gains or loses a pin (a removed buffer's loads, say) is routed again
# even where none of its cells changed.
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
set state $build/eco_start.tcl
if {$step eq "setup"} {
  remove_fillers
  set file [open $state w]
  foreach inst [$block getInsts] {
    puts $file [list dict set start_master [$inst getName] [[$inst getMaster] getName]]
    puts $file [list dict set start_location [$inst getName] [$inst getLocation]]
  }
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      puts $file [list dict set start_pins [$net getName] [net_pins $net]]
    }
  }
  close $file
}
set start_master [dict create]
set start_location [dict create]
set start_pins [dict create]
source $state

# parasitics
# Repair runs without an incremental global route: started on a routed database, that route stops at
# the first net that repair changes (GRT-0703 in run 16's trial), and the global router skips nets
# that already have wires. Every net whose pins are as routed keeps its extracted values; a net that
# an earlier step made or changed is left out of the SPEF and keeps its placement estimate.
estimate_parasitics -placement
set changed {}
foreach net [$block getNets] {
  set name [$net getName]
  if {![$net isSpecial] && (![dict exists $start_pins $name] || [dict get $start_pins $name] ne [net_pins $net])} {
    lappend changed $name
  }
}
set spef $build/final.spef
if {[llength $changed]} {
  set file [open $build/eco_changed.txt w]
  puts $file [join $changed \n]
  close $file
  exec python3 [file join [file dirname [info script]] spef_filter.py] $build/final.spef \
    $build/eco_changed.txt $build/eco_kept.spef >@ stdout
  set spef $build/eco_kept.spef
}
read_spef -corner $corner $spef

set ::clock_tree_built 1
read_constraints constraints/func.sdc

proc report_slack {title} {
  set scene [sta::find_scene $::corner]
  utl::info FLW 401 [format "%s, %s at %s: setup %.1f ps (TNS %.1f ps), hold %.1f ps (TNS %.1f ps), %d cells" \
    $title $::step $::corner \
    [sta::time_sta_ui [sta::worst_slack_scene $scene max]] [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
    [sta::time_sta_ui [sta::worst_slack_scene $scene min]] [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]] \
    [llength [[ord::get_db_block] getInsts]]]
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}
report_slack "start"

# slew on extracted wires
# repair_design estimates each net that it visits from its placement, and there the nets that break
# the slew limit with their extracted wires look sound (run 16: 6 violations seen by repair_design
# against 115 pins on 3 nets in sign-off at FF). Each net with a pin over the limit here, with
# extracted parasitics loaded, gets a buffer for each group of its loads that share a 30 um square,
# placed at their centre, and a buffer driver below BUFx12f is replaced by it.
proc slew_violators {} {
  utl::teeStringBegin
  report_check_types -max_slew -violators
  set text [utl::teeStringEnd]
  set pins {}
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+/\S+)\s+\S+\s+\S+\s+\S+ \(VIOLATED\)} $line -> pin]} {
      lappend pins $pin
    }
  }
  return [lsort -unique $pins]
}
# The database keeps the netlist's escaped brackets in names (gen_entry\[0\]); reports print them bare.
proc db_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}
proc split_slow_nets {} {
  set block [ord::get_db_block]
  set nets [dict create]
  foreach pin [slew_violators] {
    set slash [string last / $pin]
    set inst [$block findInst [db_name [string range $pin 0 [expr {$slash - 1}]]]]
    if {$inst eq "NULL"} {
      error "slew violator $pin is not in the database"
    }
    set net [[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getNet]
    dict set nets [$net getName] $net
  }
  set micron [$block getDbUnitsPerMicron]
  set square [expr {30 * $micron}]
  set count 0
  foreach net [dict values $nets] {
    set driver NULL
    set groups [dict create]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
        continue
      }
      set box [[$iterm getInst] getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      dict lappend groups "[expr {$x / $square}] [expr {$y / $square}]" [list $iterm $x $y]
    }
    puts "slew: net [$net getName], [llength [$net getITerms]] pins in [dict size $groups] squares"
    foreach members [dict values $groups] {
      set pins {}
      set sx 0
      set sy 0
      foreach member $members {
        lassign $member iterm x y
        lappend pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        set sx [expr {$sx + $x}]
        set sy [expr {$sy + $y}]
      }
      set n [llength $members]
      incr count
      insert_buffer -buffer_cell BUFx4f_ASAP7_75t_L -net [get_nets [$net getName]] -load_pins $pins \
        -location [list [expr {double($sx) / $n / $micron}] [expr {double($sy) / $n / $micron}]] \
        -buffer_name eco_slew_$count -net_name eco_slew_net_$count
    }
    if {$driver ne "NULL"} {
      set master [[$driver getInst] getMaster]
      if {[regexp {^BUFx([0-9]+)f?_ASAP7_75t_(\w+)$} [$master getName] -> drive vt] && $drive < 12} {
        replace_cell [get_cells [[$driver getInst] getName]] BUFx12f_ASAP7_75t_$vt
      }
    }
  }
  puts "slew: [dict size $nets] nets split by $count buffers"
}

# repair
if {$step eq "setup"} {
  split_slow_nets
  report_check_types -max_slew -violators
  repair_design -slew_margin 5 -verbose
  repair_timing -setup -repair_tns 100 -max_iterations 1000 -skip_last_gasp -verbose
} elseif {$step eq "hold" || $step eq "typical"} {
  # The platform bars the HB delay cells with every drive under 1 (*xp*). Hold repair may use them,
  # since it places each beside its endpoint: with buffers alone, run 19's trial put 5,553 buffers
  # on 845 repairs at FF (RSZ-0032 counts the repairs). The wires are extracted here, so a margin
  # of 5 ps covers only the changed nets' routes.
  unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
  repair_timing -hold -hold_margin 5 -verbose
} else {
  repair_timing -setup -repair_tns 100 -max_iterations 500 -skip_last_gasp -verbose
}
report_slack "repaired"
if {$step ne "finish"} {
  write_db $build/eco_$step.odb
  exit
}

# legalisation
# A cell whose new master has the old one's outline and pin shapes (a threshold voltage swap) keeps
# its place and its wires, like an unchanged one.
proc footprint {master_name} {
  set master [[ord::get_db] findMaster $master_name]
  set shapes [list [$master getWidth] [$master getHeight]]
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend shapes [list [$mterm getName] [[$box getTechLayer] getName] \
          [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return $shapes
}
set footprints [dict create]
proc same_footprint {old new} {
  global footprints
  foreach master [list $old $new] {
    if {![dict exists $footprints $master]} {
      dict set footprints $master [footprint $master]
    }
  }
  return [expr {[dict get $footprints $old] eq [dict get $footprints $new]}]
}
proc kept {inst} {
  global start_master
  set name [$inst getName]
  return [expr {[dict exists $start_master $name]
    && [same_footprint [dict get $start_master $name] [[$inst getMaster] getName]]}]
}

set locked {}
foreach inst [$block getInsts] {
  if {[kept $inst] && [$inst getPlacementStatus] ne "LOCKED" && [$inst getPlacementStatus] ne "FIRM"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# wires of changed nets
# A net whose pins were added, removed, moved or given new shapes is routed again from scratch.
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![kept $inst] || [dict get $start_location $name] ne [$inst getLocation]} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
}
foreach net [$block getNets] {
  set name [$net getName]
  if {![$net isSpecial] && (![dict exists $start_pins $name] || [dict get $start_pins $name] ne [net_pins $net])} {
    dict set touched $name $net
  }
}
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "ECO: [expr {[llength [$block getInsts]] - [dict size $start_master]}] cells added,\
  [dict size $touched] nets to route again"

# New cells by the name that the tools gave them, to account for every one
set added [dict create]
foreach inst [$block getInsts] {
  if {![dict exists $start_master [$inst getName]]} {
    dict incr added [regsub -all {[0-9]+} [$inst getName] N]
  }
}
dict for {pattern count} $added {
  puts "ECO: $count new cells named $pattern"
}

# The global router routes only the nets without wires, that is those of the ECO, with the routing
# stage's layers and adjustment, and the detailed router keeps every other net's wires.
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_routing_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.25
global_route -verbose
write_db $build/eco_placed.odb
