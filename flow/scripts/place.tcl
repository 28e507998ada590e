# place: global placement, electrical repair and detailed placement

source [file join [file dirname [info script]] settings.tcl]

read_db $build/pdn.odb
define_corners SS FF
foreach corner {SS FF} {
  foreach file [liberty_files $corner] {
    read_liberty -corner $corner $file
  }
}
read_constraints constraints/func.sdc
set block [ord::get_db_block]

# wire estimates
# The platform's clock estimate (51 ohm/um) is far above M5 (19 ohm/um), where the tree will run.
source $platform/setRC.tcl
set_wire_rc -clock -layer M5

set_dont_use $::env(DONT_USE_CELLS)

# netlist preparation
repair_tie_fanout -separation 5 [get_lib_pins */TIELOx1_ASAP7_75t_L/L]
repair_tie_fanout -separation 5 [get_lib_pins */TIEHIx1_ASAP7_75t_L/H]
remove_buffers
buffer_ports

# global placement
# Soft blockages keep logic out of the channels and the strips beside the macro row, so the
# whole netlist is placed in the band below the macros, at about 45% of its area.
set place_density 0.60
global_placement -density $place_density -timing_driven -routability_driven

# electrical repair
estimate_parasitics -placement
repair_design

# detailed placement and setup repair
# Repair takes the worst path and the worst 5% of the failing endpoints. In run 08 it stood still at
# -144.5 ps from iteration 370 to past 1,100, about 100 iterations a minute, so it stops at 500.
# The margin covers what the tree and routing cost. Run 17 lost 86 ps on the worst path from
# placement (-3.5 ps, ideal clocks) to routing (-89.9 ps), nearly all of it at the tree, whose
# register skew was 122 ps. The designed tree aims at under half that skew, so placement repairs
# to 50 ps beyond the period.
detailed_placement
repair_timing -setup -setup_margin 50 -repair_tns 5 -max_iterations 500 -verbose
detailed_placement
optimize_mirroring
check_placement -verbose

# reports
estimate_parasitics -placement
set reports $build/reports
report_checks -scenes SS -path_delay max -group_path_count 10 -fields {slew capacitance fanout} > $reports/place_setup.rpt
report_checks -scenes FF -path_delay min -group_path_count 10 > $reports/place_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.rpt
foreach {corner side} {SS max FF min} {
  set scene [sta::find_scene $corner]
  utl::info FLW 301 [format "%s %s: worst slack %s ps, total negative slack %s ps" $corner $side \
    [sta::format_time [sta::worst_slack_scene $scene $side] 1] \
    [sta::format_time [sta::total_negative_slack_scene_cmd $scene $side] 1]]
}
report_design_area

write_db $build/place.odb

# picture
save_image -resolution 0.25 -display_option {Nets/Power false} -display_option {Nets/Ground false} $reports/place.png
