# global_place: CI's placement, place.tcl's session up to global placement, then legalized

source [file join [file dirname [info script]] settings.tcl]

# The grid stage spends nearly all of its five minutes in check_power_grid, so CI places the
# floorplan's database beside it. Nothing that CI judges on the placed database depends on the grid.
read_db $build/floorplan.odb
define_corners SS FF
foreach corner {SS FF} {
  foreach file [liberty_files $corner] {
    read_liberty -corner $corner $file
  }
}
read_constraints constraints/func.sdc

set_dont_use $::env(DONT_USE_CELLS)

# netlist preparation
repair_tie_fanout -separation 5 [get_lib_pins */TIELOx1_ASAP7_75t_L/L]
repair_tie_fanout -separation 5 [get_lib_pins */TIEHIx1_ASAP7_75t_L/H]
remove_buffers
buffer_ports

# global placement
# Density and routability mode as in place.tcl, but without its timing-driven mode. The resizer's
# repairs inside that mode took 684 of the 831 s of global placement in CI on 6 threads, and CI
# judges no timing.
set place_density 0.60
global_placement -density $place_density -routability_driven

# legalization
# The floorplan check counts cells inside a macro's halo, and global placement leaves some there.
detailed_placement
check_placement -verbose

write_db $build/global_place.odb
