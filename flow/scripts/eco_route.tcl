# eco_route: detailed routing, fill, views and timing of the ECO's database
#
# Reads eco_placed.odb, whose guides cover only the nets that the ECO changed; the detailed router
# keeps every other net's wires.

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] stream.tcl]

source $platform/liberty_suppressions.tcl
set corners {SS TT FF}
define_corners {*}$corners
foreach corner $corners {
  foreach file [liberty_files $corner] {
    read_liberty -corner $corner $file
  }
}
read_db $build/eco_placed.odb
source $platform/setRC.tcl
set block [ord::get_db_block]
set reports $build/reports

proc report_slack {title} {
  global corners
  foreach corner $corners {
    set scene [sta::find_scene $corner]
    puts [format "%s, %s: setup %.1f ps (TNS %.1f ps), hold %.1f ps (TNS %.1f ps)" $title $corner \
      [sta::time_sta_ui [sta::worst_slack_scene $scene max]] [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
      [sta::time_sta_ui [sta::worst_slack_scene $scene min]] [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]]
  }
  report_check_types -max_slew -max_capacitance -violators
}

# detailed route
# The router can stop on a pin that has no access point left beside the ECO's cells (DRT-1231), on a
# net that the ECO did not touch: run 22's route stopped after 31 minutes on a flop's SE pin. Such a
# net is written to eco_reroute.txt with the flag eco_route.retry, and the session stops; make runs
# the stage again, five times at most, and each attempt starts from eco_placed.odb with the wires of
# every net in eco_reroute.txt removed and routed globally again. Run 28 retried in the same session
# instead, on a database that held the stopped attempt's partial work, and its second attempt ended
# with 443 violations that no iteration could repair.
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_routing_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.25
set reroute_file $build/eco_reroute.txt
set reroute {}
if {[file exists $reroute_file]} {
  set file [open $reroute_file]
  set reroute [split [string trim [read $file]] \n]
  close $file
}
foreach name $reroute {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "eco_reroute.txt names $name, which is no net of eco_placed.odb"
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
  set fp [open $reports/eco_drc.rpt w]
  close $fp
} else {
  utl::teeStringBegin
  set failed [catch {detailed_route -output_drc $reports/eco_drc.rpt -verbose 1} message]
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
    close [open $build/eco_route.retry w]
    error "ECO route: stopped on $pin; net [$net getName] is added to eco_reroute.txt for the next attempt"
  }
}
check_antennas -report_file $reports/eco_antenna.rpt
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

write_db $build/eco.odb
write_def $build/eco.def
write_verilog -remove_cells {TAPCELL* FILLER*} $build/eco.v
stream_gds eco

# timing after the ECO
# Extraction drops the router's patches, so it follows the last write of the database.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/eco.spef
foreach corner $corners {
  read_spef -corner $corner $build/eco.spef
}
set ::clock_tree_built 1
read_constraints constraints/func.sdc
report_slack "after the ECO"
report_checks -scenes SS -path_delay max -group_path_count 5 -format full_clock_expanded > $reports/eco_setup.rpt
report_checks -scenes FF -path_delay min -group_path_count 5 -format full_clock_expanded > $reports/eco_hold.rpt
