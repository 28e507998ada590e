# cts: one clock tree, SRAM clock branches, and setup repair at SS

source [file join [file dirname [info script]] settings.tcl]

# The tree and setup repair need only the slow corner. Hold is repaired in the next stage, one
# corner a session.
source $platform/liberty_suppressions.tcl
define_corners SS
foreach file [liberty_files SS] {
  read_liberty -corner SS $file
}
read_db $build/scan.odb
source $platform/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)

# The platform estimates clock wires at 51 ohm/um, while the tree is routed on M4 to M7 at
# about 19, so its insertion delay came out far too long.
set_wire_rc -clock -layer M5

set block [ord::get_db_block]

# SRAM clock pins off the tree
# The tree builder would give the macros a tree of their own, clocked well ahead of the
# registers. Their pins get branches of their own once the tree is built.
set srams {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pin [$inst findITerm clk]
  set box [$pin getBBox]
  lappend srams [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  $pin disconnect
}

# tree
# The tree is built under the core clock alone. With csr_clk defined on the gate's output, the
# builder found no path to the CSR registers (CTS-0179) and delayed that whole branch by 260 ps
# to match the rest.
create_clock -name clk -period 1000 [get_ports clk]
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -sink_clustering_enable -repair_clock_nets
detailed_placement

# arrivals
# They are read with the functional constraints. Their driving cell at the clk port slows the first
# buffer of the ungated tree more than that of the gates' tree (66 against 41 ps in run 20), and
# measured without it the balancing left the gated groups about 25 ps early. The macros' clock pins
# are still off the tree, so the constraints' own checks wait until they are connected. Clock nets
# get wire parasitics only once the clock is propagated.
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc latency {pin} {
  sta::worst_slack_cmd max
  set vertex [lindex [[get_pins $pin] vertices] 0]
  set arrivals [::clock_arrival::at_vertex $vertex rise]
  if {![dict exists $arrivals clk]} {
    return ""
  }
  return [sta::time_sta_ui [lindex [dict values [dict get $arrivals clk]] 0]]
}

proc register_mean {} {
  set times {}
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk] {
    lappend times [sta::time_sta_ui [lindex [dict values $corners] 0]]
  }
  return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

# Registers' arrivals by the net that clocks them. csr_clk's registers count too: their clock is
# clk's, through the CSR gate, and run 21 left them 46 ps early when only clk's were balanced.
proc leaf_arrivals {} {
  set leaves {}
  dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
    dict for {pin corners} $pins {
      set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
      dict lappend leaves $net [sta::time_sta_ui [lindex [dict values $corners] 0]]
    }
  }
  return $leaves
}

proc driver_of {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return ""
  }
  return [$driver getInst]
}

# balancing
# The builder leaves whole gated groups about 50 ps ahead of the registers' mean (run 19's trial
# on run 16's placement). A leaf more than 20 ps early gets a string of small buffers ahead of its
# driver, a clock buffer or a gate, one for each 18 ps it lacks; two rounds settle the rest.
# Feeding a late leaf from higher up was tried too: the nets above took the load and came later
# still, so late leaves stay as built.
set delay_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set delays 0
for {set round 0} {$round < 2} {incr round} {
  set mean [register_mean]
  dict for {net times} [leaf_arrivals] {
    set leaf_mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set driver [driver_of $net]
    if {$driver eq "" || $leaf_mean > $mean - 20.0} {
      continue
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set input [$driver findITerm CLK]
    } elseif {[string match BUF* $master]} {
      set input [$driver findITerm A]
    } else {
      continue
    }
    set source [$input getNet]
    lassign [$driver getLocation] x y
    set count [expr {max(1, int(round(($mean - $leaf_mean) / 18.0)))}]
    for {set k 0} {$k < $count} {incr k} {
      set delay_net [odb::dbNet_create $block clock_delay_net_$delays]
      $delay_net setSigType CLOCK
      set delay [odb::dbInst_create $block $delay_master clock_delay_$delays]
      $delay setLocation $x $y
      $delay setPlacementStatus PLACED
      [$delay findITerm A] connect $source
      [$delay findITerm Y] connect $delay_net
      set source $delay_net
      incr delays
    }
    $input disconnect
    $input connect $source
  }
  global_connect
  estimate_parasitics -placement
}
puts [format "Balancing: %d delay buffers; registers' mean %.1f ps" $delays [register_mean]]

# SRAM clock branches
# Each pair of macros that face each other across a channel gets a branch of its own: a feed
# buffer at the channel's foot drives the 165 um up the channel to a buffer beside the clock pins.
# Hung from a leaf, as in run 16, the pins came 148 ps after the registers' mean at SS, and the
# write data and address missed hold into the macros at FF. The feed is tapped from the tree net
# whose arrival brings the pins to the registers' mean, within the 20 ps that the slacks allow
# (see the specification's clocking section).
proc place_at {inst x y} {
  $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] $y
  $inst setPlacementStatus PLACED
}

# Taps: nets of the ungated tree, driven by a clock buffer, with their arrival at the driver.
# A net behind a clock gate stops with its gate, so it can't clock a macro.
proc ungated {net} {
  while {1} {
    if {[llength [$net getBTerms]]} {
      return [expr {[[lindex [$net getBTerms] 0] getName] eq "clk"}]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}

set mean [register_mean]
puts [format "Register mean arrival before the SRAM branches: %.1f ps" $mean]
set taps {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]] || ![ungated $net]} {
    continue
  }
  lassign [[$driver getInst] getLocation] x y
  set arrival [latency [[$driver getInst] getName]/Y]
  if {$arrival ne ""} {
    lappend taps [list $net $x $y $arrival]
  }
}

set srams [lsort -integer -index 1 $srams]
set feed_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set pin_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set foot_y [[[lindex $srams 0 0] getBBox] yMin]
set branches {}
for {set channel 0} {$channel < [llength $srams] / 2} {incr channel} {
  lassign [lindex $srams [expr {2 * $channel}]] west_sram west_x west_y
  lassign [lindex $srams [expr {2 * $channel + 1}]] east_sram east_x east_y
  if {$east_x - $west_x > [ord::microns_to_dbu 40]} {
    error "[$west_sram getName] and [$east_sram getName] do not face each other across a channel"
  }
  set x [expr {($west_x + $east_x) / 2}]
  set y [expr {min($west_y, $east_y)}]

  set pin_net [odb::dbNet_create $block sram_clock_$channel]
  $pin_net setSigType CLOCK
  set pin_buffer [odb::dbInst_create $block $pin_master sram_clock_buffer_$channel]
  place_at $pin_buffer $x [expr {$y - [$pin_master getHeight]}]
  [$pin_buffer findITerm Y] connect $pin_net
  [$west_sram findITerm clk] connect $pin_net
  [$east_sram findITerm clk] connect $pin_net

  set feed_net [odb::dbNet_create $block sram_clock_feed_$channel]
  $feed_net setSigType CLOCK
  set feed [odb::dbInst_create $block $feed_master sram_clock_feed_buffer_$channel]
  place_at $feed $x [expr {$foot_y - [ord::microns_to_dbu 4]}]
  [$feed findITerm Y] connect $feed_net
  [$pin_buffer findITerm A] connect $feed_net
  lappend branches [list $channel $feed $x [$west_sram getName]]
}
global_connect

# First tap: the nearest tree net. Its result gives the branch's own delay, from which the taps
# that should land the pins on the mean are ranked. The best four are tried in turn, and the one
# nearest the mean is kept.
proc nearest_taps {x y} {
  set ranked {}
  foreach tap $::taps {
    lassign $tap net tap_x tap_y arrival
    lappend ranked [list [expr {abs($tap_x - $x) + abs($tap_y - $y)}] {*}$tap]
  }
  return [lsort -integer -index 0 $ranked]
}

proc connect_feed {feed net} {
  set input [$feed findITerm A]
  if {[$input getNet] ne "NULL"} {
    $input disconnect
  }
  $input connect $net
}

set trials {}
foreach branch $branches {
  lassign $branch channel feed x sram
  set tap [lindex [nearest_taps $x $foot_y] 0]
  connect_feed $feed [lindex $tap 1]
  dict set trials $channel [list $tap]
}
estimate_parasitics -placement
set results {}
foreach branch $branches {
  lassign $branch channel feed x sram
  set tap [lindex [dict get $trials $channel] 0]
  set pins [latency $sram/clk]
  dict set results $channel [list [list [lindex $tap 1] $pins]]
  set branch_delay [expr {$pins - [lindex $tap 4]}]
  set ranked {}
  foreach candidate [nearest_taps $x $foot_y] {
    lassign $candidate distance net tap_x tap_y arrival
    if {$distance <= [ord::microns_to_dbu 80] && $net ne [lindex $tap 1]} {
      lappend ranked [list [expr {abs($arrival + $branch_delay - $mean)}] $net]
    }
  }
  dict set trials $channel [lrange [lsort -real -index 0 $ranked] 0 3]
}
for {set trial 0} {$trial < 4} {incr trial} {
  foreach branch $branches {
    lassign $branch channel feed x sram
    set candidate [lindex [dict get $trials $channel] $trial]
    if {$candidate ne ""} {
      connect_feed $feed [lindex $candidate 1]
    }
  }
  estimate_parasitics -placement
  foreach branch $branches {
    lassign $branch channel feed x sram
    set candidate [lindex [dict get $trials $channel] $trial]
    if {$candidate ne ""} {
      dict lappend results $channel [list [lindex $candidate 1] [latency $sram/clk]]
    }
  }
}
set mean [register_mean]
foreach branch $branches {
  lassign $branch channel feed x sram
  set best ""
  foreach result [dict get $results $channel] {
    lassign $result net pins
    if {$best eq "" || abs($pins - $mean) < abs([lindex $best 1] - $mean)} {
      set best $result
    }
  }
  connect_feed $feed [lindex $best 0]
  puts [format "SRAM channel %d: fed from %s, pins at %.1f ps against the registers' mean of %.1f ps" \
    $channel [[lindex $best 0] getName] [lindex $best 1] $mean]
}
detailed_placement
estimate_parasitics -placement

# constraints
# With the tree built, the SDC counts the port delays from the registers' mean arrival.
set ::clock_tree_built 1
read_constraints constraints/func.sdc

# setup repair
# As in placement, setup repair stops at 500 iterations: on the run 04 placement it ran for over
# an hour after the tree and was stopped, still 867 ps short.
repair_timing -setup -repair_tns 5 -max_iterations 500 -verbose
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# reports
set reports $build/reports
report_clock_skew -setup > $reports/cts_clock.rpt
report_clock_latency >> $reports/cts_clock.rpt
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded > $reports/cts_setup.rpt
set scene [sta::find_scene SS]
puts [format "SS setup: worst slack %.1f ps, total negative slack %.1f ps" \
  [sta::time_sta_ui [sta::worst_slack_scene $scene max]] [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]]]
report_design_area

write_db $build/cts.odb
