# cts: one clock tree, SRAM clock buffers, and timing repair at both corners

source [file join [file dirname [info script]] settings.tcl]

source $platform/liberty_suppressions.tcl
define_corners SS FF
foreach corner {SS FF} {
  foreach file [liberty_files $corner] {
    read_liberty -corner $corner $file
  }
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
# registers. Their pins are hung on the register tree after it is built.
set srams {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pin [$inst findITerm clk]
  set source_net [$pin getNet]
  set registers {}
  foreach iterm [$source_net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK" && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
      lappend registers [[$iterm getInst] getName]
    }
  }
  set box [$pin getBBox]
  lappend srams [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $registers]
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

# SRAM clock buffers
# The clock pins lie 165 um up the channels, too far for a leaf to meet their 60 ps slew. The
# two macros that face each other across a channel share one buffer at the channel's top, fed
# from the leaf net of the register nearest to it.
set srams [lsort -integer -index 1 $srams]
set clock_buffer [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
for {set channel 0} {$channel < [llength $srams] / 2} {incr channel} {
  lassign [lindex $srams [expr {2 * $channel}]] west_sram west_x west_y registers
  lassign [lindex $srams [expr {2 * $channel + 1}]] east_sram east_x east_y
  if {$east_x - $west_x > [ord::microns_to_dbu 40]} {
    error "[$west_sram getName] and [$east_sram getName] do not face each other across a channel"
  }
  set x [expr {($west_x + $east_x) / 2}]
  set y [expr {min($west_y, $east_y)}]

  set nearest ""
  foreach name $registers {
    set register [$block findInst $name]
    set distance [expr {abs([lindex [$register getLocation] 0] - $x) + abs([lindex [$register getLocation] 1] - $y)}]
    if {$nearest eq "" || $distance < $nearest_distance} {
      set nearest $register
      set nearest_distance $distance
    }
  }
  if {$nearest eq ""} {
    error "[$west_sram getName] shares its clock with no register"
  }
  set leaf_net [[$nearest findITerm CLK] getNet]

  set net [odb::dbNet_create $block sram_clock_$channel]
  $net setSigType CLOCK
  set buffer [odb::dbInst_create $block $clock_buffer sram_clock_buffer_$channel]
  $buffer setLocation [expr {$x - [$clock_buffer getWidth] / 2}] [expr {$y - [$clock_buffer getHeight]}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $leaf_net
  [$buffer findITerm Y] connect $net
  [$west_sram findITerm clk] connect $net
  [$east_sram findITerm clk] connect $net
  puts "Channel $channel: [$west_sram getName] and [$east_sram getName] on [$leaf_net getName], [format %.1f [ord::dbu_to_microns $nearest_distance]] um from [$nearest getName]"
}
global_connect
detailed_placement
estimate_parasitics -placement

# constraints
# With the tree built, the SDC counts the port delays from the registers' mean arrival.
set ::clock_tree_built 1
read_constraints constraints/func.sdc

# timing repair
# As in placement, setup repair stops at 500 iterations: on the run 04 placement it ran for over
# an hour after the tree and was stopped, still 867 ps short.
repair_timing -setup -repair_tns 5 -max_iterations 500 -verbose
repair_timing -hold -hold_margin 10 -verbose
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# reports
# csr_clk's figures here take the slow latency up to its gate at FF too. scripts/clock_report.tcl
# gives them one corner at a time.
set reports $build/reports
file delete $reports/cts_clock.rpt
foreach corner {SS FF} {
  report_clock_skew -setup -scenes $corner >> $reports/cts_clock.rpt
  report_clock_skew -hold -scenes $corner >> $reports/cts_clock.rpt
  report_clock_latency -scenes $corner >> $reports/cts_clock.rpt
}
report_checks -scenes SS -path_delay max -group_path_count 10 -format full_clock_expanded > $reports/cts_setup.rpt
report_checks -scenes FF -path_delay min -group_path_count 10 -format full_clock_expanded > $reports/cts_hold.rpt
foreach {corner side check} {SS max setup FF max setup SS min hold FF min hold} {
  set scene [sta::find_scene $corner]
  puts [format "%s %s: worst slack %.1f ps, total negative slack %.1f ps" $corner $check \
    [sta::time_sta_ui [sta::worst_slack_scene $scene $side]] [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]]
}
report_design_area

write_db $build/cts.odb
