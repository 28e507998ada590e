# floorplan: outline, macro row, keep-outs, taps and pins

source [file join [file dirname [info script]] settings.tcl]

# outline, in um
# The core is sized for 46% utilization at 1.3:1 from the area after the clock tree and hold repair
# of the landed netlist (run 13): 49,835 um2 with the macros, which routing does not grow (run 10), needs
# 108,337 um2, so 375.3 x 288.7 um. The first sizing, 380 x 292 um from the two-branch synthesis
# (run 03), left the routed design at 45.6% (run 10). Fixed at RTL freeze.
set core_width 375.3
set core_height 288.63
set core_margin 2.16

# taps, in um
set tap_distance 25

# pins, in um
set pin_length 0.192
set interface_gap 4.0
set min_pin_pitch_tracks 2
set max_pin_pitch_tracks 12

read_db $build/synth.odb
foreach file [liberty_files SS] {
  read_liberty $file
}
read_constraints constraints/func.sdc

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# outline
set site [[lindex [[ord::get_db] getLibs] 0] findSite asap7sc7p5t]
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]
set core_width [expr {round($core_width / $site_width) * $site_width}]
set core_height [expr {round($core_height / $row_height) * $row_height}]
set core_lx $core_margin
set core_ly $core_margin
set core_ux [expr {$core_lx + $core_width}]
set core_uy [expr {$core_ly + $core_height}]
set die_ux [expr {$core_ux + $core_margin}]
set die_uy [expr {$core_uy + $core_margin}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_ux $die_uy] \
  -core_area [list $core_lx $core_ly $core_ux $core_uy]
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_routing_layer-$max_routing_layer
utl::info FLW 100 [format "core %.3f x %.3f um, %.0f um2" $core_width $core_height [expr {$core_width * $core_height}]]

# macros
set found {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $macro_master} {
    dict set found [$inst getName] $inst
  }
}
set macros [lmap name [lsort -dictionary [dict keys $found]] {dict get $found $name}]
if {[llength $macros] != 8} {
  utl::error FLW 101 "expected 8 instances of $macro_master, found [llength $macros]"
}

# Macros stand in one row against the north edge, in four pairs that face each other across a
# channel: the west one of a pair is MY (pins east), the east one R0 (pins west). Neighbouring
# pairs stand back to back.
set master [[lindex $macros 0] getMaster]
set macro_width [expr {[$master getWidth] / double($dbu)}]
set macro_height [expr {[$master getHeight] / double($dbu)}]
set row_width [expr {8 * $macro_width + 4 * $channel_width}]
proc on_site {x} {
  global core_lx site_width
  return [expr {$core_lx + ceil(($x - $core_lx) / $site_width - 1e-6) * $site_width}]
}
set x [on_site [expr {$core_lx + ($core_width - $row_width) / 2}]]
set macro_y [expr {$core_uy - $macro_height}]
set placements {}
set channels {}
foreach {west east} $macros {
  set west_x $x
  set east_x [on_site [expr {$west_x + $macro_width + $channel_width}]]
  lappend placements $west $west_x MY $east $east_x R0
  lappend channels [list [expr {$west_x + $macro_width}] $east_x]
  set x [on_site [expr {$east_x + $macro_width}]]
}

# place_macro moves each macro up to the next position that puts its pins on the M4 tracks.
# Asking one pitch low keeps the top edge inside the core, less than a pitch from its north edge.
set m4_pitch [expr {[[$tech findLayer M4] getPitchY] / double($dbu)}]
foreach {inst macro_x orientation} $placements {
  place_macro -macro_name [$inst getName] -orientation $orientation \
    -location [list $macro_x [expr {$macro_y - $m4_pitch}]]
  $inst setPlacementStatus FIRM
}
set macro_bottom [expr {[[[lindex $macros 0] getBBox] yMin] / double($dbu)}]

# macro legality
set core [$block getCoreArea]
set grid [$tech getManufacturingGrid]
set boxes {}
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getOrient] ni {R0 MY}} {
    utl::error FLW 102 "$name is in [$inst getOrient], not R0 or MY"
  }
  if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] || [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
    utl::error FLW 103 "$name lies outside the core"
  }
  if {[$core yMax] - [$box yMax] >= $m4_pitch * $dbu} {
    utl::error FLW 104 "$name is not flush with the north core edge"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid || ([$box xMin] - [$core xMin]) % [$site getWidth]} {
    utl::error FLW 105 "$name is off the manufacturing or placement grid"
  }
  foreach other $boxes {
    lassign $other other_name lx ly ux uy
    if {[$box xMin] < $ux && $lx < [$box xMax] && [$box yMin] < $uy && $ly < [$box yMax]} {
      utl::error FLW 106 "$name overlaps $other_name"
    }
  }
  lappend boxes [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  utl::info FLW 107 [format "%s %s at (%.3f, %.3f)" $name [$inst getOrient] [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
}

# taps and keep-outs
# Rows are cut a halo away from every macro, so no cell sits under or against one.
tapcell -distance $tap_distance \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $macro_halo \
  -halo_width_y $macro_halo

# Short rows beside a macro can be left without a tap, so every row is checked for one.
set taps {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
    set box [$inst getBBox]
    dict lappend taps [$box yMin] [$box xMin]
  }
}
foreach row [$block getRows] {
  set box [$row getBBox]
  set tapped 0
  if {[dict exists $taps [$box yMin]]} {
    foreach tap_x [dict get $taps [$box yMin]] {
      if {$tap_x >= [$box xMin] && $tap_x < [$box xMax]} {
        set tapped 1
        break
      }
    }
  }
  if {!$tapped} {
    utl::error FLW 108 "row [$row getName] has no tap cell"
  }
}

# The channels are kept free of logic in global placement by soft blockages from the macros'
# south edge up. Hold buffers, repair buffers and the SRAM clock buffers may still be placed
# there, and the channel mouths stay open.
foreach channel $channels {
  lassign $channel channel_lx channel_ux
  create_blockage -soft -region [list $channel_lx $macro_bottom $channel_ux $core_uy]
}

# The strips beside the outer macros are kept free of logic in the same way. Left open, the QR
# engine spread up the west strip, and its square-root unit ended 150 um above the rest of it.
set row_lx [expr {[tcl::mathfunc::min {*}[lmap inst $macros {[$inst getBBox] xMin}]] / double($dbu)}]
set row_ux [expr {[tcl::mathfunc::max {*}[lmap inst $macros {[$inst getBBox] xMax}]] / double($dbu)}]
create_blockage -soft -region [list $core_lx $macro_bottom [expr {$row_lx - $macro_halo}] $core_uy]
create_blockage -soft -region [list [expr {$row_ux + $macro_halo}] $macro_bottom $core_ux $core_uy]

# pins
set order_file flow/pin_order.csv
set pins {south {} west {}}
set stream [open $order_file]
foreach line [split [read $stream] \n] {
  if {$line eq "" || [string index $line 0] eq "#" || $line eq "edge,interface,pin"} {
    continue
  }
  lassign [split $line ,] edge interface pin
  if {$edge ni {south west}} {
    utl::error FLW 110 "$order_file: unknown edge $edge"
  }
  dict lappend pins $edge [list $interface $pin]
}
close $stream

# The pins of an edge share one pitch, a whole number of tracks, with a gap between interfaces,
# and are centred on their stretch. South pins span the core's width, and west pins stay beside
# the logic band below the macros.
set edges [dict create \
  south [list M5 $core_lx $core_ux] \
  west [list M4 $core_ly [expr {$macro_bottom - $macro_halo}]]]
dict for {edge entries} $pins {
  lassign [dict get $edges $edge] layer_name start end
  set layer [$tech findLayer $layer_name]
  set track [expr {[$layer getPitch] / double($dbu)}]
  set tracks [$block findTrackGrid $layer]
  if {$edge eq "south"} {
    set first_track [expr {[lindex [$tracks getGridX] 0] / double($dbu)}]
  } else {
    set first_track [expr {[lindex [$tracks getGridY] 0] / double($dbu)}]
  }
  set gap [expr {round($interface_gap / $track) * $track}]
  set interfaces [llength [lsort -unique [lmap entry $entries {lindex $entry 0}]]]
  set count [llength $entries]
  set room [expr {$end - $start - ($interfaces - 1) * $gap}]
  set pitch_tracks [expr {min($max_pin_pitch_tracks, int(floor($room / ($count * $track))))}]
  if {$pitch_tracks < $min_pin_pitch_tracks} {
    utl::error FLW 111 "$count $edge pins need [expr {$count * $min_pin_pitch_tracks * $track}] um, the edge has $room um"
  }
  set pitch [expr {$pitch_tracks * $track}]
  set span [expr {($count - 1) * $pitch + ($interfaces - 1) * $gap}]
  set position [expr {$start + ($end - $start - $span) / 2}]
  set position [expr {$first_track + round(($position - $first_track) / $track) * $track}]
  utl::info FLW 112 [format "%d %s pins on %s at %.3f um (%d tracks)" $count $edge $layer_name $pitch $pitch_tracks]
  set previous ""
  foreach entry $entries {
    lassign $entry interface pin
    if {$previous ne "" && $interface ne $previous} {
      set position [expr {$position + $gap - $pitch}]
    }
    set previous $interface
    if {[$block findBTerm $pin] eq "NULL"} {
      utl::error FLW 113 "$order_file names $pin, which is no port of $design"
    }
    if {$edge eq "south"} {
      place_pin -pin_name $pin -layer $layer_name -location [list $position [expr {$pin_length / 2}]] \
        -pin_size [list [expr {[$layer getWidth] / double($dbu)}] $pin_length] -force_to_die_boundary
    } else {
      place_pin -pin_name $pin -layer $layer_name -location [list [expr {$pin_length / 2}] $position] \
        -pin_size [list $pin_length [expr {[$layer getWidth] / double($dbu)}]] -force_to_die_boundary
    }
    set position [expr {$position + $pitch}]
  }
}

foreach port [$block getBTerms] {
  if {[llength [$port getBPins]] == 0} {
    utl::error FLW 114 "port [$port getName] is missing from $order_file"
  }
}

write_db $build/floorplan.odb
