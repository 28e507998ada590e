# extract: parasitics of a routed database (DESIGN = its name in the build folder)
#
# A session of its own, because extract_parasitics drops the router's patches from the database
# that it reads, and that database must not be written again.

source [file join [file dirname [info script]] settings.tcl]

set design $::env(DESIGN)
read_db $build/$design.odb

# ASAP7 has one set of extraction rules, so the SPEF serves every corner.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/$design.spef
