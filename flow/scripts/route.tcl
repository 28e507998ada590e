# route: global and detailed routing, fill, and the final views

source [file join [file dirname [info script]] settings.tcl]

source $platform/liberty_suppressions.tcl
foreach file [liberty_files SS] {
  read_liberty $file
}
read_db $build/hold.odb
set reports $build/reports

# global route
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_routing_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.25
set grt_command [list global_route -congestion_report_file $reports/congestion_markers.rpt -verbose]
set failed [catch {tee -file $reports/congestion.rpt $grt_command} message]
if {$failed} {
  write_db $build/global_route_failed.odb
  error "Global routing left overflow, so detailed routing was not started. Usage by layer is in\
    $reports/congestion.rpt and the overflowing cells in $reports/congestion_markers.rpt\
    (global_route: $message)"
}
write_guides $build/route.guide
write_db $build/global_route.odb

# detailed route
detailed_route -output_drc $reports/route_drc.rpt -verbose 1
check_antennas -report_file $reports/antenna.rpt
if {![design_is_routed -verbose]} {
  error "Nets are left unrouted"
}
write_db $build/route.odb

# fill
# Plain fillers only, since decap cells placed after routing can break spacing to the wires.
# Each threshold voltage has its own implant, so every flavor needs its own fillers.
set fillers {}
foreach vt $vt_tags {
  lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fillers
check_placement -verbose
global_connect
report_design_area

# views
write_db $build/final.odb
write_def $build/final.def
write_verilog -remove_cells {TAPCELL* FILLER*} $build/final.v

# GDS
# KLayout finds the LEF files in the .lyt relative to the DEF's folder. Streamed with
# paths that resolve elsewhere, the GDS silently loses its vias.
set lefs [list $platform/lef/asap7_tech_1x_201209.lef $platform/lef/fakeram7_2048x39.lef]
set gds_files {}
foreach vt $vt_tags {
  lappend lefs $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  lappend gds_files $platform/gds/asap7sc7p5t_28_${vt}_220121a.gds
}
set def_folder [file normalize $build]
set lef_entries ""
foreach lef $lefs {
  set relative [exec realpath --relative-to=$def_folder $lef]
  append lef_entries "<lef-files>$relative</lef-files>"
}
set template [open $platform/KLayout/asap7.lyt]
set tech [regsub {<lef-files>.*?</lef-files>} [read $template] $lef_entries]
close $template
set lyt [open $build/klayout.lyt w]
puts -nonewline $lyt $tech
close $lyt
set ::env(GDS_ALLOW_EMPTY) {fakeram.*}
exec klayout -zz -rd design_name=[[ord::get_db_block] getName] -rd in_def=$build/final.def \
  -rd in_files=$gds_files -rd seal_file= -rd out_file=$build/final.gds \
  -rd tech_file=$build/klayout.lyt -rd layer_map= \
  -r $::env(FLOW_HOME)/util/def2stream.py >@ stdout 2>@ stderr

# picture
set ::env(QT_QPA_PLATFORM) offscreen
save_image -width 1200 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {{Misc/Detailed view} true} $reports/final.png
