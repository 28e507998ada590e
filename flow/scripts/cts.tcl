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

# scan flops
# The scan flops are barred only to keep synthesis from using them. Once the chains are in, repair
# may size them and swap their threshold voltage: run 21 left 17,656 of 17,870 as SDFHx1 in LVT,
# which launch the worst paths at about 70 ps clock to output through a buffer.
unset_dont_use [get_lib_cells */SDFH*]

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

proc tree_taps {{skip {}}} {
  set taps {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK" || [dict exists $skip $net]} {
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
  return $taps
}

# clock gates on the register tree
# The builder gives the clock gates a tree of their own, which parts from the registers' tree at
# the root. A path from an ungated register into a gated group then shares almost none of its
# clock path, and the 5% derates on the rest cost it about 55 ps (run 20). Each gate is moved to
# the registers' tree net near it that arrives at least 50 ps ahead of the gate. Every tree net so
# chosen gets as few feed buffers as its gates' spread allows (below), since each extra load slows
# the registers below that net as well, and strings of BUFx2 buffers, about 18 ps each, bring each
# gate back to its own arrival.
set delay_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set gate_feed_master [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]
set gates {}
set gate_nets {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL" || ![ungated $net]} {
    continue
  }
  set arrival [latency [$inst getName]/CLK]
  if {$arrival eq ""} {
    continue
  }
  lappend gates [list $inst $arrival]
  while {![llength [$net getBTerms]]} {
    dict set gate_nets $net 1
    set net [[[[$net getFirstOutput] getInst] findITerm A] getNet]
  }
}

proc nearest_pin {net x y} {
  set nearest ""
  foreach iterm [$net getITerms] {
    lassign [[$iterm getInst] getLocation] pin_x pin_y
    set distance [expr {abs($pin_x - $x) + abs($pin_y - $y)}]
    if {$nearest eq "" || $distance < [lindex $nearest 0]} {
      set nearest [list $distance $pin_x $pin_y]
    }
  }
  return $nearest
}

# a string of delay buffers from a net to a pin, listed from the source
proc delay_string {source pin count x y} {
  global block delay_master gate_delays
  set string {}
  for {set k 0} {$k < $count} {incr k} {
    set delay_net [odb::dbNet_create $block gate_delay_net_$gate_delays]
    $delay_net setSigType CLOCK
    set delay [odb::dbInst_create $block $delay_master gate_delay_$gate_delays]
    $delay setLocation $x $y
    $delay setPlacementStatus PLACED
    [$delay findITerm A] connect $source
    [$delay findITerm Y] connect $delay_net
    set source $delay_net
    lappend string $delay
    incr gate_delays
  }
  $pin disconnect
  $pin connect $source
  return $string
}

# small gated groups
# A gate sits at the root of its own subtree, so it is clocked ahead of its registers by the
# subtree's delay, and its enable has that much less of the period. The chest gates' enables start
# at the 500 ps port budget and missed setup by 54 ps with the builder's subtrees (run 25). A group
# of up to 32 registers loses its subtree and hangs on one BUFx12 beside the gate, and the gate's
# own arrival moves later by what the subtree took beyond that buffer.
# One buffer served the detector's groups (at most 42 by 11 um, 42 ps of clock pin slew at TT), but
# the chest window's groups spread 24 or 25 registers over about 70 by 44 um and read up to
# 116.2 ps at TT against 60 (run 28). Such a group is cut in halves across the longer side of its
# registers' box until each part spans at most 60 um (width plus height) and holds at most 8
# registers, and the gate itself is split: each part gets a copy of the gate at its centre, on the same enable, scan enable and clock,
# driving its registers with no buffer between. Two other cuts were read on run 28's placement at
# SS (run 30's trials). A level of buffers below the group's buffer, as the ECO tried in run 29, put
# the registers about 25 ps later, and the balancing never saw it. One gate driving a BUFx8 for
# each part took its registers 190 ps after its clock pin as an ICGx1 (294 ps of slew at its
# output) and 106 ps as an ICGx4, where the builder's subtree took 95, so the gate came earlier than
# before and its enable missed setup by 68 ps in the tree stage. A copy of the gate per part keeps
# only the gate's own delay between its clock and its registers. The copies are ICGx4, the RTL
# wrapper's function with more drive. Parts of 12 or 13 registers read 62.9 to 65.4 ps of clock pin
# slew at TT on run 30's routed layout, parts of 6 to 8 at most 52.0 ps, hence the bound of 8.
set group_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set split_gate_master [[ord::get_db] findMaster ICGx4_ASAP7_75t_R]
proc sink_point {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list $iterm [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}
proc span {sinks} {
  set xs {}
  set ys {}
  foreach sink $sinks {
    lappend xs [lindex $sink 1]
    lappend ys [lindex $sink 2]
  }
  return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}
proc cut_sinks {sinks} {
  set xs {}
  set ys {}
  foreach sink $sinks {
    lappend xs [lindex $sink 1]
    lappend ys [lindex $sink 2]
  }
  set w [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set h [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {($w + $h <= [ord::microns_to_dbu 60] && [llength $sinks] <= 8) || [llength $sinks] < 2} {
    return [list $sinks]
  }
  set index [expr {$w >= $h ? 1 : 2}]
  set sorted [lsort -real -index $index $sinks]
  set half [expr {[llength $sorted] / 2}]
  return [concat [cut_sinks [lrange $sorted 0 [expr {$half - 1}]]] [cut_sinks [lrange $sorted $half end]]]
}
proc points_mean {points} {
  set sum 0.0
  set count 0
  foreach point $points {
    set sink [lindex $point 0]
    set arrival [latency [[$sink getInst] getName]/[[$sink getMTerm] getName]]
    if {$arrival ne ""} {
      set sum [expr {$sum + $arrival}]
      incr count
    }
  }
  return [expr {$count ? $sum / $count : ""}]
}
set groups {}
foreach gate $gates {
  lassign $gate inst target
  set gated_net [[$inst findITerm GCLK] getNet]
  if {$gated_net eq "NULL"} {
    continue
  }
  set sinks {}
  set tree {}
  set pending [list $gated_net]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set load [$iterm getInst]
      if {[string match BUF* [[$load getMaster] getName]] && [[$load findITerm Y] getNet] ne "NULL"} {
        lappend tree $load
        lappend pending [[$load findITerm Y] getNet]
      } else {
        lappend sinks $iterm
      }
    }
  }
  if {[llength $sinks] > 32 || ![llength $tree]} {
    continue
  }
  set points {}
  foreach sink $sinks {
    lappend points [sink_point $sink]
  }
  # each part with its registers' mean arrival under the builder's subtree
  set parts {}
  set complete 1
  set cuts [list $points]
  if {[span $points] > [ord::microns_to_dbu 60]} {
    set cuts [cut_sinks $points]
  }
  foreach part $cuts {
    set before [points_mean $part]
    if {$before eq ""} {
      set complete 0
    }
    lappend parts [list $part $before]
  }
  if {$complete} {
    lappend groups [list $inst $target $gated_net $tree $parts]
  }
}
# gate, its target, its part's registers and their arrival before
set group_gates {}
set copies 0
set groups_cut 0
foreach group $groups {
  lassign $group inst target gated_net tree parts
  foreach buffer $tree {
    set output [[$buffer findITerm Y] getNet]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output
  }
  if {[llength $parts] == 1} {
    lassign [lindex $parts 0] part before
    set group_net [odb::dbNet_create $block [$inst getName]_group]
    $group_net setSigType CLOCK
    set buffer [odb::dbInst_create $block $group_master [$inst getName]_group_buffer]
    lassign [$inst getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $gated_net
    [$buffer findITerm Y] connect $group_net
    foreach point $part {
      set sink [lindex $point 0]
      if {[$sink getNet] ne "NULL"} {
        $sink disconnect
      }
      $sink connect $group_net
    }
    lappend group_gates [list $inst $target $part $before]
    continue
  }
  incr groups_cut
  set clock_net [[$inst findITerm CLK] getNet]
  set enable_net [[$inst findITerm ENA] getNet]
  set scan_net [[$inst findITerm SE] getNet]
  set index 0
  foreach entry $parts {
    lassign $entry part before
    set x 0.0
    set y 0.0
    foreach point $part {
      set x [expr {$x + [lindex $point 1]}]
      set y [expr {$y + [lindex $point 2]}]
    }
    set x [expr {int($x / [llength $part] - [$split_gate_master getWidth] / 2)}]
    set y [expr {int($y / [llength $part])}]
    if {$index == 0} {
      set gate $inst
      $gate swapMaster $split_gate_master
      set net $gated_net
    } else {
      set gate [odb::dbInst_create $block $split_gate_master [$inst getName]_part$index]
      [$gate findITerm CLK] connect $clock_net
      [$gate findITerm ENA] connect $enable_net
      [$gate findITerm SE] connect $scan_net
      set net [odb::dbNet_create $block [$inst getName]_part${index}_gclk]
      $net setSigType CLOCK
      [$gate findITerm GCLK] connect $net
      incr copies
    }
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
    foreach point $part {
      set sink [lindex $point 0]
      if {[$sink getNet] ne "NULL"} {
        $sink disconnect
      }
      $sink connect $net
    }
    lappend group_gates [list $gate $target $part $before]
    incr index
  }
}
global_connect
estimate_parasitics -placement
set shift {}
set group_targets {}
foreach entry $group_gates {
  lassign $entry gate target part before
  dict set shift $gate [expr {$before - [points_mean $part]}]
  dict set group_targets $gate $target
}
set targets {}
foreach gate $gates {
  lassign $gate inst target
  if {![dict exists $group_targets $inst]} {
    lappend targets [list $inst $target]
  }
}
dict for {inst target} $group_targets {
  lappend targets [list $inst [expr {$target + [dict get $shift $inst]}]]
}
set gates $targets
if {[llength $groups]} {
  puts [format "Small gated groups: %d, %d of them cut among %d gate copies; gates later by %.1f to %.1f ps" [llength $groups] \
    $groups_cut $copies [tcl::mathfunc::min {*}[dict values $shift]] [tcl::mathfunc::max {*}[dict values $shift]]]
}

set gate_taps [tree_taps $gate_nets]
proc choose_tap {x y latest} {
  set best ""
  foreach reach {40 80 160 10000} {
    foreach tap $::gate_taps {
      lassign $tap net tap_x tap_y arrival
      if {$arrival > $latest || [lindex [nearest_pin $net $x $y] 0] > [ord::microns_to_dbu $reach]} {
        continue
      }
      if {$best eq "" || $arrival > [lindex $best 1]} {
        set best [list $net $arrival]
      }
    }
    if {$best ne ""} {
      return $best
    }
  }
  return ""
}

# the feeds of a tree net, made on first use
# A feed serves the gates within 40 um of the first one that it took, eight at most. One feed for
# all the gates on a tree net put up to 36 loads on a BUFx8, 26 of them across 136 by 102 um on
# gate_feed_net_10 (run 30's routed layout). That net broke the slew limit at SS, the ECO's slew
# repair buffered it and upsized its feed, and a hold path between two of the chest window's
# gated parts then read -108.6 ps at SS.
set gate_feeds {}
set gate_feed_count 0
set feed_anchors {}
proc feed_of {net x y} {
  global block gate_feeds gate_feed_master gate_feed_count feed_anchors
  if {[dict exists $gate_feeds $net]} {
    foreach feed [dict get $gate_feeds $net] {
      lassign [dict get $feed_anchors [$feed getName]] anchor_x anchor_y
      set feed_net [[$feed findITerm Y] getNet]
      if {abs($anchor_x - $x) + abs($anchor_y - $y) <= [ord::microns_to_dbu 40] &&
          [llength [$feed_net getITerms]] <= 8} {
        return $feed_net
      }
    }
  }
  set index $gate_feed_count
  incr gate_feed_count
  set feed_net [odb::dbNet_create $block gate_feed_net_$index]
  $feed_net setSigType CLOCK
  set feed [odb::dbInst_create $block $gate_feed_master gate_feed_$index]
  lassign [nearest_pin $net $x $y] distance pin_x pin_y
  $feed setLocation $pin_x $pin_y
  $feed setPlacementStatus PLACED
  [$feed findITerm A] connect $net
  [$feed findITerm Y] connect $feed_net
  dict lappend gate_feeds $net $feed
  dict set feed_anchors [$feed getName] [list $x $y]
  return $feed_net
}

set gate_delays 0
set strings {}
set gate_taps_used {}
foreach gate $gates {
  lassign $gate inst target
  lassign [$inst getLocation] x y
  set tap [choose_tap $x $y [expr {$target - 50.0}]]
  if {$tap eq ""} {
    continue
  }
  lassign $tap net arrival
  dict set gate_taps_used $inst $arrival
  set count [expr {max(1, int(round(($target - $arrival - 40.0) / 18.0)))}]
  dict set strings $inst [delay_string [feed_of $net $x $y] [$inst findITerm CLK] $count $x $y]
}

# Each feed sits at its tree net's pin nearest to the middle of its gates.
dict for {net feeds} $gate_feeds {
 foreach feed $feeds {
  set sum_x 0
  set sum_y 0
  set count 0
  foreach iterm [[[$feed findITerm Y] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    lassign [[$iterm getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
    incr count
  }
  lassign [nearest_pin $net [expr {$sum_x / $count}] [expr {$sum_y / $count}]] distance pin_x pin_y
  $feed setLocation $pin_x $pin_y
 }
}

# The gates' own tree is left without loads.
set removed 0
set found 1
while {$found} {
  set found 0
  foreach net [dict keys $gate_nets] {
    if {[llength [$net getITerms]] != 1} {
      continue
    }
    set driver [[$net getFirstOutput] getInst]
    dict unset gate_nets $net
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    incr removed
    set found 1
  }
}
global_connect

# Every gate keeps at least one delay buffer, beside it: a gate on its feed's net directly took that
# net's slew, 102.7 ps of wire delay and a setup time of 119.3 ps on its enable where a sharp clock
# gives about 60 (run 30's trial, a chest gate on a feed shared with other gates of the window).
# Five rounds trim each string to its gate's own arrival. In the first three, a gate that is late
# with one delay buffer left moves to the feed of an earlier tree net, with a new string. Gates on
# one feed load each other, so a change to one string moves the rest a little, and the rounds
# leave offsets under 12 ps alone.
for {set round 0} {$round < 5} {incr round} {
  estimate_parasitics -placement
  set changes {}
  foreach gate $gates {
    lassign $gate inst target
    if {[dict exists $strings $inst]} {
      lappend changes [list $inst [expr {[latency [$inst getName]/CLK] - $target}] $target]
    }
  }
  foreach change $changes {
    lassign $change inst offset target
    set steps [expr {abs($offset) < 12.0 ? 0 : int(round($offset / 18.0))}]
    set string [dict get $strings $inst]
    set pin [$inst findITerm CLK]
    lassign [$inst getLocation] x y
    if {$steps > 0 && [llength $string] > 1} {
      set keep [expr {max(1, [llength $string] - $steps)}]
      set source [[[lindex $string $keep] findITerm A] getNet]
      $pin disconnect
      $pin connect $source
      foreach delay [lrange $string $keep end] {
        set net [[$delay findITerm Y] getNet]
        odb::dbInst_destroy $delay
        odb::dbNet_destroy $net
      }
      dict set strings $inst [lrange $string 0 [expr {$keep - 1}]]
    } elseif {$steps > 0 && $round < 3} {
      set tap [choose_tap $x $y [expr {[dict get $gate_taps_used $inst] - $offset - 10.0}]]
      if {$tap ne ""} {
        lassign $tap net arrival
        set count [expr {max(1, int(round(($target - $arrival - 40.0) / 18.0)))}]
        dict set strings $inst [delay_string [feed_of $net $x $y] $pin $count $x $y]
        dict set gate_taps_used $inst $arrival
      }
    } elseif {$steps < 0} {
      dict set strings $inst [concat $string [delay_string [$pin getNet] $pin [expr {-$steps}] $x $y]]
    }
  }
}
set kept_feeds {}
dict for {net feeds} $gate_feeds {
  foreach feed $feeds {
    set feed_net [[$feed findITerm Y] getNet]
    if {[llength [$feed_net getITerms]] == 1} {
      odb::dbInst_destroy $feed
      odb::dbNet_destroy $feed_net
    } else {
      dict lappend kept_feeds $net $feed
    }
  }
}
set gate_feeds $kept_feeds
estimate_parasitics -placement
set early 0.0
set late 0.0
set buffers 0
foreach gate $gates {
  lassign $gate inst target
  set offset [expr {[latency [$inst getName]/CLK] - $target}]
  if {[dict exists $strings $inst]} {
    puts [format "gate %s: %+.1f ps, tap at %.1f ps, %d delay buffers" [$inst getName] $offset [dict get $gate_taps_used $inst] [llength [dict get $strings $inst]]]
  }
  set early [expr {min($early, $offset)}]
  set late [expr {max($late, $offset)}]
  if {[dict exists $strings $inst]} {
    incr buffers [llength [dict get $strings $inst]]
  }
}
puts [format "Clock gates: %d of %d moved to the registers' tree by %d feeds, %d delay buffers, %d tree buffers removed; arrivals %.1f to %.1f ps from their own" \
  [dict size $strings] [llength $gates] [llength [concat {*}[dict values $gate_feeds]]] $buffers $removed $early $late]

# balancing
# The builder leaves whole gated groups about 50 ps ahead of the registers' mean (run 19's trial
# on run 16's placement). A leaf more than 20 ps early gets a string of small buffers ahead of its
# driver, a clock buffer or a gate, one for each 18 ps it lacks; two rounds settle the rest. A small
# gated group's buffer has its string ahead of the gate, which keeps the gate's clock late.
# Feeding a late leaf from higher up was tried too: the nets above took the load and came later
# still, so late leaves stay as built.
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
    if {[string match BUF* $master]} {
      set above [driver_of [[$driver findITerm A] getNet]]
      if {$above ne "" && [string match ICG* [[$above getMaster] getName]] &&
          [llength [[[$driver findITerm A] getNet] getITerms]] == 2} {
        set driver $above
        set master [[$driver getMaster] getName]
      }
    }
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

set mean [register_mean]
puts [format "Register mean arrival before the SRAM branches: %.1f ps" $mean]
set taps [tree_taps]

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

# A tap that lands the pins early gets BUFx2 buffers ahead of the feed, about 18 ps each. Taps
# alone came 44 ps late on one channel once the gates' own tree was gone.
set feed_delays {}
proc connect_feed {feed net count} {
  global block delay_master feed_delays
  set name [$feed getName]
  if {[dict exists $feed_delays $name]} {
    foreach delay [dict get $feed_delays $name] {
      set output [[$delay findITerm Y] getNet]
      odb::dbInst_destroy $delay
      odb::dbNet_destroy $output
    }
  }
  lassign [$feed getLocation] x y
  set string {}
  for {set k 0} {$k < $count} {incr k} {
    set delay_net [odb::dbNet_create $block ${name}_delay_net_$k]
    $delay_net setSigType CLOCK
    set delay [odb::dbInst_create $block $delay_master ${name}_delay_$k]
    $delay setLocation $x $y
    $delay setPlacementStatus PLACED
    [$delay findITerm A] connect $net
    [$delay findITerm Y] connect $delay_net
    set net $delay_net
    lappend string $delay
  }
  dict set feed_delays $name $string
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
  connect_feed $feed [lindex $tap 1] 0
  dict set trials $channel [list $tap]
}
estimate_parasitics -placement
set results {}
foreach branch $branches {
  lassign $branch channel feed x sram
  set tap [lindex [dict get $trials $channel] 0]
  set pins [latency $sram/clk]
  dict set results $channel [list [list [lindex $tap 1] 0 $pins]]
  set branch_delay [expr {$pins - [lindex $tap 4]}]
  set ranked {}
  foreach candidate [nearest_taps $x $foot_y] {
    lassign $candidate distance net tap_x tap_y arrival
    if {$distance <= [ord::microns_to_dbu 160] && $net ne [lindex $tap 1]} {
      set predicted [expr {$arrival + $branch_delay}]
      set count [expr {max(0, int(round(($mean - $predicted) / 18.0)))}]
      lappend ranked [list [expr {abs($predicted + 18.0 * $count - $mean) + 3.0 * $count + $distance / [ord::microns_to_dbu 20]}] $net $count]
    }
  }
  dict set trials $channel [lrange [lsort -real -index 0 $ranked] 0 3]
}
for {set trial 0} {$trial < 4} {incr trial} {
  foreach branch $branches {
    lassign $branch channel feed x sram
    set candidate [lindex [dict get $trials $channel] $trial]
    if {$candidate ne ""} {
      connect_feed $feed [lindex $candidate 1] [lindex $candidate 2]
    }
  }
  estimate_parasitics -placement
  foreach branch $branches {
    lassign $branch channel feed x sram
    set candidate [lindex [dict get $trials $channel] $trial]
    if {$candidate ne ""} {
      dict lappend results $channel [list [lindex $candidate 1] [lindex $candidate 2] [latency $sram/clk]]
    }
  }
}
set mean [register_mean]
foreach branch $branches {
  lassign $branch channel feed x sram
  set best ""
  foreach result [dict get $results $channel] {
    lassign $result net count pins
    if {$best eq "" || abs($pins - $mean) < abs([lindex $best 2] - $mean)} {
      set best $result
    }
  }
  connect_feed $feed [lindex $best 0] [lindex $best 1]
  puts [format "SRAM channel %d: fed from %s through %d delay buffers, pins at %.1f ps against the registers' mean of %.1f ps" \
    $channel [[lindex $best 0] getName] [lindex $best 1] [lindex $best 2] $mean]
}
detailed_placement
estimate_parasitics -placement

# constraints
# With the tree built, the SDC counts the port delays from the registers' mean arrival.
set ::clock_tree_built 1
read_constraints constraints/func.sdc

# setup repair
# As in placement, setup repair stops at 500 iterations: on the run 04 placement it ran for over
# an hour after the tree and was stopped, still 867 ps short. Its last sweep is skipped: with the
# scan flops free to resize it stopped OpenROAD with an abort in its change journal (runs 23, 24).
repair_timing -setup -repair_tns 5 -max_iterations 500 -skip_last_gasp -verbose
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
