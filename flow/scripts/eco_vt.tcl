# eco_vt: threshold voltage swaps on the second round's routed layout, its wires kept
#
# The second round's route read setup at -10.6 ps at SS on four QR projection endpoints that its
# sessions had left at +10.0 ps (run 32). A swap to another threshold voltage of the same cell keeps
# the outline and every pin shape, so the layout's wires and its extraction stay valid, and no net is
# routed again. Each combinational cell on the worst path into an endpoint under the margin is
# swapped to SLVT; registers keep theirs, so their clock and hold timing stays as routed.

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] stream.tcl]
source [file join [file dirname [info script]] eco_procs.tcl]
source $platform/liberty_suppressions.tcl

set corners SS
define_corners SS
foreach file [liberty_files SS] {
  read_liberty -corner SS $file
}
read_db $build/eco2.odb
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set block [ord::get_db_block]
estimate_parasitics -placement
read_spef -corner SS $build/eco2.spef
set ::clock_tree_built 1
read_constraints constraints/func.sdc
set step vt
set mode func
set paths all
report_slack "start"

# swaps
set margin 5.0
set swapped 0
for {set round 1} {$round <= 5} {incr round} {
  # Path ends do not outlive a swap, so the endpoints are taken by name first.
  set ends {}
  foreach path_end [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 -slack_max $margin] {
    lappend ends [get_full_name [get_property $path_end endpoint]]
  }
  if {![llength $ends]} {
    break
  }
  set count 0
  foreach endpoint $ends {
    utl::teeStringBegin
    report_checks -path_delay max -to [get_pins $endpoint] -format full
    set text [utl::teeStringEnd]
    foreach line [split $text \n] {
      if {![regexp {\s(\S+)/\S+ \((\S+)_ASAP7_75t_(L|R)\)$} $line -> name cell vt]} {
        continue
      }
      if {[regexp {^(SDF|DFF|ICG|DHL|DLL)} $cell]} {
        continue
      }
      set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
      if {$inst eq "NULL" || [[$inst getMaster] getName] ne "${cell}_ASAP7_75t_$vt"} {
        continue
      }
      set faster ${cell}_ASAP7_75t_SL
      if {[[ord::get_db] findMaster $faster] eq "NULL" || ![same_footprint [[$inst getMaster] getName] $faster]} {
        continue
      }
      $inst swapMaster [[ord::get_db] findMaster $faster]
      incr count
    }
  }
  puts "threshold voltage swaps, round $round: [llength $ends] endpoints under $margin ps, $count cells to SLVT"
  incr swapped $count
  if {$count == 0} {
    break
  }
}
report_slack "swapped"
puts "threshold voltage swaps: $swapped cells"

if {![design_is_routed]} {
  error "a net lost its wires in the swaps"
}
write_db $build/eco_vt.odb
write_def $build/eco_vt.def
write_verilog -remove_cells {TAPCELL* FILLER*} $build/eco_vt.v
stream_gds eco_vt
