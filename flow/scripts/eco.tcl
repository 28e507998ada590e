# eco: slew, setup and hold repair on the routed block, with extracted parasitics at every corner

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
read_db $build/final.odb
source $platform/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
set_wire_rc -clock -layer M5
set block [ord::get_db_block]
set reports $build/reports

# starting point
# Cells are locked around legalisation later, so that only the new and resized ones move.
remove_fillers
set start_master [dict create]
set start_location [dict create]
foreach inst [$block getInsts] {
  dict set start_master [$inst getName] [[$inst getMaster] getName]
  dict set start_location [$inst getName] [$inst getLocation]
}
global_route -start_incremental

# Routed nets keep their extracted values. Repair still takes the nets that it changes from the
# incremental route despite the placement estimates, and stops there with GRT-0703 (run 16).
estimate_parasitics -placement
foreach corner $corners {
  read_spef -corner $corner $build/final.spef
}

set ::clock_tree_built 1
read_constraints constraints/func.sdc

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
report_slack "routed"

# repair
repair_design -slew_margin 5 -verbose
repair_timing -setup -repair_tns 100 -max_iterations 1000 -verbose
repair_timing -hold -hold_margin 15 -verbose

# legalisation
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_master $name] && [dict get $start_master $name] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] ne "LOCKED" && [$inst getPlacementStatus] ne "FIRM"} {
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
# A net whose pins were added, removed, resized or moved is routed again from scratch.
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_master $name] || [dict get $start_master $name] ne [[$inst getMaster] getName]
      || [dict get $start_location $name] ne [$inst getLocation]} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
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

global_route -end_incremental
detailed_route -output_drc $reports/eco_drc.rpt -verbose 1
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
report_slack "after the ECO"
report_checks -scenes SS -path_delay max -group_path_count 5 -format full_clock_expanded > $reports/eco_setup.rpt
report_checks -scenes FF -path_delay min -group_path_count 5 -format full_clock_expanded > $reports/eco_hold.rpt
