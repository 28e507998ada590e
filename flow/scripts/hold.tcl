# hold: one mode at one corner a session (HOLD_MODE, HOLD_CORNER), from HOLD_IN to HOLD_OUT
#
# With two corners in one session, csr_clk takes the slow latency up to its gate at FF too, and
# the repair then chases misses that sign-off, one corner at a time, does not see (15,211 hold
# buffers in run 16). Each session here loads only the corner that sign-off reads.

source [file join [file dirname [info script]] settings.tcl]

set mode $::env(HOLD_MODE)
set corner $::env(HOLD_CORNER)

source $platform/liberty_suppressions.tcl
define_corners $corner
foreach file [liberty_files $corner] {
  read_liberty -corner $corner $file
}
read_db $build/$::env(HOLD_IN).odb
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use $::env(DONT_USE_CELLS)

# scan flops
# The scan flops are barred only to keep synthesis from using them. Once the chains are in, repair
# may size them and swap their threshold voltage: run 21 left 17,656 of 17,870 as SDFHx1 in LVT,
# which launch the worst paths at about 70 ps clock to output through a buffer.
unset_dont_use [get_lib_cells */SDFH*]

# delay cells
# The platform bars every cell of drive under 1 (*xp*), the HB delay cells among them. Hold repair
# may use them, since it places each beside its endpoint. With buffers alone, run 19's trial ECO
# put 5,553 buffers on 845 repairs at FF (RSZ-0032 counts the repairs, not the buffers).
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]

# constraints
set ::clock_tree_built 1
if {$mode eq "func"} {
  read_constraints constraints/func.sdc
} else {
  # OpenSTA passes no rising edge through a clock gate whose SE pin is 1, so here the registers
  # behind the gates are unclocked (about 10,500 endpoints on run 16's database). Their links are
  # repaired in the functional session, where scan_en is free; any other complaint stops the stage.
  read_sdc constraints/shift.sdc
  utl::teeStringBegin
  check_setup -verbose
  set messages [utl::teeStringEnd]
  set others {}
  foreach line [split $messages \n] {
    if {$line ne "" && ![regexp {^Warning: There are \d+ unconstrained endpoints\.$} $line] && ![string match "  *" $line]} {
      lappend others $line
    }
  }
  if {[llength $others]} {
    utl::error FLW 3 "check_setup is not clean with constraints/shift.sdc: [join $others {; }]"
  }
  regexp {There are (\d+) unconstrained} $messages -> unclocked
  utl::info FLW 303 "Shift mode: [expr {[info exists unclocked] ? $unclocked : 0}] endpoints behind clock gates are untimed here"
}

# wires, estimated with the constraints read
estimate_parasitics -placement

proc slack_line {label} {
  set scene [sta::find_scene $::corner]
  utl::info FLW 302 [format "%s, %s at %s: setup %.1f ps (TNS %.1f ps), hold %.1f ps (TNS %.1f ps), %d cells" \
    $label $::mode $::corner \
    [sta::time_sta_ui [sta::worst_slack_scene $scene max]] [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
    [sta::time_sta_ui [sta::worst_slack_scene $scene min]] [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]] \
    [llength [[ord::get_db_block] getInsts]]]
}
slack_line before

# repair
# Hold is repaired at the corner given. The last session, func at SS, repairs setup instead,
# since the hold buffers of the earlier sessions cost some of it. Its last sweep is skipped, as in
# the tree stage.
set reports $build/reports
if {$mode eq "func" && $corner eq "SS"} {
  repair_timing -setup -repair_tns 5 -max_iterations 500 -skip_last_gasp -verbose
  report_checks -path_delay max -group_path_count 10 -format full_clock_expanded > $reports/hold_stage_setup.rpt
} else {
  repair_timing -hold -hold_margin 10 -verbose
  report_checks -path_delay min -group_path_count 10 -format full_clock_expanded > $reports/hold_${mode}_$corner.rpt
}
detailed_placement
check_placement -verbose
estimate_parasitics -placement
slack_line after
report_design_area

write_db $build/$::env(HOLD_OUT).odb
