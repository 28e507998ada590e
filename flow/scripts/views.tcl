# views: hand-off views of the routed block for one corner (CORNER = SS, TT or FF)
#
# Each corner runs in a session of its own. With several corners loaded, write_timing_model gives
# the fast view the slow clock-to-output, which would hide hold misses at the modem top level.

source [file join [file dirname [info script]] settings.tcl]

set corner $::env(CORNER)
set views $build/views
file mkdir $views

source $platform/liberty_suppressions.tcl
foreach file [liberty_files $corner] {
  read_liberty $file
}
read_db $build/final.odb

# parasitics
# ASAP7 has one set of extraction rules, so the SPEF is the same at every corner.
set spef $views/banian_msd.spef
if {![file exists $spef]} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $spef
}
read_spef $spef

# constraints
# The views are written without the input driving cell, which write_timing_model would count into
# every arc of the clock port. The top level sets its own drivers.
set ::clock_tree_built 1
set sdc [open constraints/func.sdc]
set text [read $sdc]
close $sdc
set undriven [open $views/func_undriven.sdc w]
puts $undriven [regsub -all -line {^set_driving_cell .*$} $text {}]
close $undriven
read_sdc $views/func_undriven.sdc
set_propagated_clock [all_clocks]

write_timing_model -library_name banian_msd_$corner $views/banian_msd_$corner.lib

if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views/banian_msd.lef
  write_sdc -no_timestamp $views/banian_msd.sdc
  write_verilog -remove_cells {TAPCELL* FILLER*} $views/banian_msd.v
  file copy -force flow/pin_order.csv $views/pin_order.csv
  file copy -force $build/final.gds $views/banian_msd.gds
}
