# procedures of the second ECO round (eco2.tcl and eco2_route.tcl)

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

proc report_slack {title} {
  foreach corner $::corners {
    set scene [sta::find_scene $corner]
    utl::info FLW 401 [format "%s, %s at %s: setup %.1f ps (TNS %.1f ps), hold %.1f ps (TNS %.1f ps), %d cells" \
      $title "$::step ($::mode, $::paths)" $corner \
      [sta::time_sta_ui [sta::worst_slack_scene $scene max]] [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
      [sta::time_sta_ui [sta::worst_slack_scene $scene min]] [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]] \
      [llength [[ord::get_db_block] getInsts]]]
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}

# A cell whose new master has the old one's outline and pin shapes (a threshold voltage swap) keeps
# its wires, like an unchanged one.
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

proc same_footprint {old new} {
  global footprints
  if {![info exists footprints]} {
    set footprints [dict create]
  }
  foreach master [list $old $new] {
    if {![dict exists $footprints $master]} {
      dict set footprints $master [footprint $master]
    }
  }
  return [expr {[dict get $footprints $old] eq [dict get $footprints $new]}]
}

# unchanged: the same footprint in the same place as at the round's start
proc unchanged {inst} {
  global start_master start_location
  set name [$inst getName]
  return [expr {[dict exists $start_master $name]
    && [same_footprint [dict get $start_master $name] [[$inst getMaster] getName]]
    && [dict get $start_location $name] eq [$inst getLocation]}]
}

# Nets whose wires no longer fit their pins: a pin added or removed, or a cell of theirs resized,
# added or moved since the round's start.
proc changed_nets {} {
  global start_pins
  set block [ord::get_db_block]
  set nets [dict create]
  foreach inst [$block getInsts] {
    if {![unchanged $inst]} {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
          dict set nets [$net getName] $net
        }
      }
    }
  }
  foreach net [$block getNets] {
    set name [$net getName]
    if {![$net isSpecial] && (![dict exists $start_pins $name] || [dict get $start_pins $name] ne [net_pins $net])} {
      dict set nets $name $net
    }
  }
  return $nets
}

# top straps between the grid's own
# The grid's M8 and M9 straps stand 25 um apart for each supply, 1.6 um wide (the kit allows 2), and
# the static drop on VSS reached 3.2% in run 31, highest 31 um south of the nearest VSS bump row. The
# drop there spreads smoothly over the south half of the die, the mark of a coarse top mesh rather
# than of a local rail. M8 and M9 carry no signal wires, so each supply gets a second strap midway
# between its own on both layers, with the grid's own via arrays at every crossing: M8 to M9, and
# M7 to M8 where a new M8 strap crosses an M7 strap of its net.
proc add_top_straps {} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set m7 [$tech findLayer M7]
  set m8 [$tech findLayer M8]
  set m9 [$tech findLayer M9]
  set added 0
  foreach name {VSS VDD} {
    set net [$block findNet $name]
    set straps [dict create M7 {} M8 {} M9 {}]
    set vias [dict create]
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          set via [$box getBlockVia]
          if {$via ne "NULL"} {
            dict set vias [[$via getBottomLayer] getName] $via
          }
        } elseif {[[$box getTechLayer] getName] in {M7 M8 M9}} {
          dict lappend straps [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
    foreach layer {M7 M8} {
      if {![dict exists $vias $layer]} {
        error "top straps: $name has no via array from $layer"
      }
    }
    set m8_straps [lsort -integer -index 1 [dict get $straps M8]]
    set m9_straps [lsort -integer -index 0 [dict get $straps M9]]
    lassign [lindex $m8_straps 0] m8_left m8_bottom m8_right m8_top
    lassign [lindex $m9_straps 0] m9_left m9_bottom m9_right m9_top
    set m8_pitch [expr {[lindex $m8_straps 1 1] - $m8_bottom}]
    set m9_pitch [expr {[lindex $m9_straps 1 0] - $m9_left}]
    set m8_width [expr {$m8_top - $m8_bottom}]
    set m9_width [expr {$m9_right - $m9_left}]

    # new straps midway, where they lie wholly across the other layer's straps
    set new_m8 {}
    foreach strap $m8_straps {
      set bottom [expr {[lindex $strap 1] + $m8_pitch / 2}]
      if {$bottom >= $m9_bottom && $bottom + $m8_width <= $m9_top} {
        lappend new_m8 [list $m8_left $bottom $m8_right [expr {$bottom + $m8_width}]]
      }
    }
    set new_m9 {}
    foreach strap $m9_straps {
      set left [expr {[lindex $strap 0] + $m9_pitch / 2}]
      if {$left >= $m8_left && $left + $m9_width <= $m8_right} {
        lappend new_m9 [list $left $m9_bottom [expr {$left + $m9_width}] $m9_top]
      }
    }
    set swire [odb::dbSWire_create $net ROUTED]
    foreach strap $new_m8 {
      odb::dbSBox_create $swire $m8 {*}$strap STRIPE
    }
    # Each new M9 strap is a supply pin too, as the grid stage's are, so that the abstract obstructs
    # it outside the bump pads like the others.
    set bpin [lindex [[lindex [$net getBTerms] 0] getBPins] 0]
    if {$bpin eq ""} {
      error "top straps: $name has no block pin"
    }
    foreach strap $new_m9 {
      odb::dbSBox_create $swire $m9 {*}$strap STRIPE
      odb::dbBox_create $bpin $m9 {*}$strap
    }

    # M8 to M9 at every crossing that involves a new strap
    set via89 [dict get $vias M8]
    set crossings 0
    foreach horizontal [concat $m8_straps $new_m8] {
      foreach vertical [concat $m9_straps $new_m9] {
        if {$horizontal ni $new_m8 && $vertical ni $new_m9} {
          continue
        }
        set x [expr {([lindex $vertical 0] + [lindex $vertical 2]) / 2}]
        set y [expr {([lindex $horizontal 1] + [lindex $horizontal 3]) / 2}]
        odb::dbSBox_create $swire $via89 $x $y STRIPE
        incr crossings
      }
    }

    # M7 to M8 under each new M8 strap
    set via78 [dict get $vias M7]
    foreach horizontal $new_m8 {
      set y [expr {([lindex $horizontal 1] + [lindex $horizontal 3]) / 2}]
      foreach vertical [dict get $straps M7] {
        lassign $vertical left bottom right top
        if {$bottom <= [lindex $horizontal 1] && $top >= [lindex $horizontal 3]} {
          odb::dbSBox_create $swire $via78 [expr {($left + $right) / 2}] $y STRIPE
          incr crossings
        }
      }
    }
    puts "top straps: $name, [llength $new_m8] on M8 and [llength $new_m9] on M9, $crossings via arrays"
    incr added [expr {[llength $new_m8] + [llength $new_m9]}]
  }
  return $added
}
