# eco2_route: the second round's top straps, detailed routing, fill, GDS and timing
#
# Reads eco2_placed.odb, whose guides cover only the nets that the round changed; the detailed router
# keeps every other net's wires. Attempts and retries work as in the ECO's route.

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] stream.tcl]
source [file join [file dirname [info script]] eco_procs.tcl]

source $platform/liberty_suppressions.tcl
set corners {SS TT FF}
define_corners {*}$corners
foreach corner $corners {
  foreach file [liberty_files $corner] {
    read_liberty -corner $corner $file
  }
}
read_db $build/eco2_placed.odb
source $platform/setRC.tcl
set block [ord::get_db_block]
set reports $build/reports

proc report_routed_slack {title} {
  global corners
  foreach corner $corners {
    set scene [sta::find_scene $corner]
    puts [format "%s, %s: setup %.1f ps (TNS %.1f ps), hold %.1f ps (TNS %.1f ps)" $title $corner \
      [sta::time_sta_ui [sta::worst_slack_scene $scene max]] [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
      [sta::time_sta_ui [sta::worst_slack_scene $scene min]] [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]]
  }
  report_check_types -max_slew -max_capacitance -violators
}

# top straps
add_top_straps
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $reports/eco2_pdn_$net.rpt
}

# detailed route
# A stop on a pin without an access point (DRT-1231) names its net in eco2_reroute.txt and leaves the
# flag eco2_route.retry; make runs the stage again from eco2_placed.odb with those nets' wires removed.
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_routing_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.25
set reroute_file $build/eco2_reroute.txt
set reroute {}
if {[file exists $reroute_file]} {
  set file [open $reroute_file]
  set reroute [split [string trim [read $file]] \n]
  close $file
}
foreach name $reroute {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "eco2_reroute.txt names $name, which is no net of eco2_placed.odb"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
if {[llength $reroute]} {
  puts "ECO route: [llength $reroute] nets routed again before this attempt: [join $reroute {, }]"
  global_route -verbose
}
# An ECO that only swapped threshold voltages (same outline and pins) leaves every net with its wires,
# and then the router is not started.
if {[design_is_routed]} {
  puts "ECO route: every net keeps its wires, so detailed routing is not run"
  set fp [open $reports/eco2_drc.rpt w]
  close $fp
} else {
  utl::teeStringBegin
  set failed [catch {detailed_route -output_drc $reports/eco2_drc.rpt -verbose 1} message]
  set output [utl::teeStringEnd]
  if {$failed} {
    if {![regexp {Pin (\S+) does not have access point} $output -> pin]} {
      error "Detailed routing of the ECO stopped: $message"
    }
    set slash [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} {
      error "Detailed routing of the ECO stopped on $pin, which names no instance"
    }
    set net [[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getNet]
    set file [open $reroute_file a]
    puts $file [$net getName]
    close $file
    close [open $build/eco2_route.retry w]
    error "ECO route: stopped on $pin; net [$net getName] is added to eco2_reroute.txt for the next attempt"
  }
}
check_antennas -report_file $reports/eco2_antenna.rpt
if {![design_is_routed -verbose]} {
  error "Nets are left unrouted after the ECO"
}

# fill
set fillers {}
foreach vt $vt_tags {
  lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fillers
check_placement -verbose
global_connect
report_design_area

write_db $build/eco2.odb
write_def $build/eco2.def
write_verilog -remove_cells {TAPCELL* FILLER*} $build/eco2.v
stream_gds eco2

# timing after the round
# Extraction drops the router's patches, so it follows the last write of the database.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/eco2.spef
foreach corner $corners {
  read_spef -corner $corner $build/eco2.spef
}
set ::clock_tree_built 1
read_constraints constraints/func.sdc
report_routed_slack "after the second round"
report_checks -scenes SS -path_delay max -group_path_count 5 -format full_clock_expanded > $reports/eco2_setup.rpt
report_checks -scenes FF -path_delay min -group_path_count 5 -format full_clock_expanded > $reports/eco2_hold.rpt
