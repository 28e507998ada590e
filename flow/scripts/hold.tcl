# hold: hold repair in both modes after the clock tree, one step a session (HOLD_STEP), each
# reading the database that the one before wrote
#
# The steps, in order:
#   func     (func, SS and FF): hold repair at both corners, the csr_clk paths' hold left out
#   csr_ff   (func, FF): hold repair of the csr_clk paths alone
#   csr_ss   (func, SS): the same at SS
#   shift_ff (shift, FF): hold repair of the scan paths
#   shift_ss (shift, SS): the same at SS
#   final    (func, SS and FF): setup repair, then hold repair at both corners, the csr_clk paths'
#            hold left out
# Why the corners are split so:
# - With SS and FF in one session, csr_clk, generated at its clock gate, takes the slow corner's
#   latency up to the gate at FF too, and the repair chases misses that sign-off, one corner at a
#   time, does not see (15,211 hold buffers in run 16). Sessions with both corners therefore leave
#   the csr_clk paths' hold out, and sessions of one corner repair those alone.
# - Hold repair keeps setup only at the corners loaded. With FF alone it put delay cells on paths
#   that setup at SS needed, and the setup repair at SS after it undid hold at FF: run 22's routed
#   layout read -28.6 ps hold at FF, and the same order in the ECO took setup at SS from -24.8 to
#   -87.9 ps (run 27's record). With SS loaded beside FF the repair takes no such move.
# - Setup repair swaps threshold voltages, which shortens hold paths too, so the last step repairs
#   hold again after it, with SS loaded to keep setup.

source [file join [file dirname [info script]] settings.tcl]

set step $::env(HOLD_STEP)
# name, mode, corners, hold paths timed (all, no_csr: those of csr_clk left out, csr: only those)
set steps {
  func     func  {SS FF} no_csr
  csr_ff   func  FF      csr
  csr_ss   func  SS      csr
  shift_ff shift FF      all
  shift_ss shift SS      all
  final    func  {SS FF} no_csr
}
set input cts
set found 0
foreach {name mode corners paths} $steps {
  if {$name eq $step} {
    set found 1
    break
  }
  set input hold_$name
}
if {!$found} {
  error "HOLD_STEP $step is not one of the hold stage's steps"
}
set last_step [lindex $steps end-3]

source $platform/liberty_suppressions.tcl
define_corners {*}$corners
foreach corner $corners {
  foreach file [liberty_files $corner] {
    read_liberty -corner $corner $file
  }
}
read_db $build/$input.odb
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
  # The shift constraints leave scan_en free, so the clock reaches the registers behind the gates.
  # Unconstrained endpoints are reported but tolerated; any other complaint stops the stage.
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
  utl::info FLW 303 "Shift mode: [expr {[info exists unclocked] ? $unclocked : 0}] unconstrained endpoints"
}

if {$paths eq "no_csr"} {
  set_false_path -hold -from [get_clocks csr_clk]
  set_false_path -hold -to [get_clocks csr_clk]
} elseif {$paths eq "csr"} {
  set_false_path -hold -from [get_clocks clk] -to [get_clocks clk]
}

# wires, estimated with the constraints read
estimate_parasitics -placement

proc slack_line {label} {
  foreach corner $::corners {
    set scene [sta::find_scene $corner]
    utl::info FLW 302 [format "%s, %s at %s: setup %.1f ps (TNS %.1f ps), hold %.1f ps (TNS %.1f ps), %d cells" \
      $label "$::step ($::mode, $::paths)" $corner \
      [sta::time_sta_ui [sta::worst_slack_scene $scene max]] [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
      [sta::time_sta_ui [sta::worst_slack_scene $scene min]] [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]] \
      [llength [[ord::get_db_block] getInsts]]]
  }
}
slack_line before

# repair
# Hold is repaired at the corners loaded. The last step first repairs setup, since the hold cells of
# the earlier steps cost some of it; its last sweep is skipped, as in the tree stage.
set reports $build/reports
if {$step eq $last_step} {
  repair_timing -setup -repair_tns 5 -max_iterations 500 -skip_last_gasp -verbose
  slack_line "setup repaired"
  report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -scenes SS \
    > $reports/hold_stage_setup.rpt
}
repair_timing -hold -hold_margin 10 -verbose
foreach corner $corners {
  report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -scenes $corner \
    > $reports/hold_${step}_$corner.rpt
}
detailed_placement
check_placement -verbose
estimate_parasitics -placement
slack_line after
report_design_area

write_db $build/hold_$step.odb
