# eco: slew, setup and hold repair on the routed block, one mode a session (ECO_STEP)
#
# The steps run in this order, each reading the database that the one before wrote:
#   setup       (func, SS): slew on extracted wires, electrical repair, setup repair to a 5 ps margin,
#               then a clock delay for each register that still misses, where its own paths allow
#   hold        (func, SS and FF): hold repair at both corners, with the csr_clk paths left out
#   hold_csr_ff (func, FF): hold repair of the csr_clk paths alone
#   hold_csr_ss (func, SS): the same at SS
#   shift       (shift, SS, TT and FF): setup repair of the reset ports' 1 ns paths, hold repair of
#               the scan paths, then of the paths from the ports that only shift mode times so, to a
#               25 ps margin
#   typical     (func, TT): hold repair at TT
#   finish      (func, SS): setup repair
#   final       (func, SS and FF): setup repair, then hold repair at both corners, the csr_clk
#               paths' hold left out;
#               legalisation, and the global route of the changed nets (eco_placed.odb)
# Why the corners are split so:
# - With SS and FF in one session, csr_clk, generated at its clock gate, takes the slow corner's
#   latency up to the gate at FF too: run 18's repair read hold at -194.0 ps at FF where sign-off read
#   -39.7, on the paths into csr_clk's registers. The sessions with both corners therefore leave the
#   csr_clk paths' hold out, and sessions of one corner repair those alone.
# - Hold repair keeps setup only at the corners loaded. In run 22's layout, FF alone, it put a delay
#   cell of 120 ps at SS on the branch distance path that SS setup needed, and setup at SS went from
#   -24.8 to -87.9 ps (ECO trial on run 22, run 27's record). With SS loaded beside FF the repair
#   takes no such move.
# - The port budgets are set against the register nearest the mean clock arrival at every corner
#   loaded. Sign-off loads SS, TT and FF; the shift sessions of one corner each chose a register at
#   that corner's mean, 19.4 ps later at FF than sign-off's, and read hold at +5.2 ps at FF where
#   sign-off read -5.9 ps on s_axil_araddr (run 28). Shift mode has no csr_clk of its own, so its
#   step loads the three corners as sign-off does.
# - The last setup repair swaps threshold voltages, which shortens hold paths too, so hold is
#   repaired again after it, with SS loaded to keep setup.
# eco_route.tcl routes the changed nets in detail in a session of its own.

source [file join [file dirname [info script]] settings.tcl]

set step $::env(ECO_STEP)
# name, mode, corners, hold paths timed (all, no_csr: those of csr_clk left out, csr: only those)
set steps {
  setup       func  SS      all
  hold        func  {SS FF} no_csr
  hold_csr_ff func  FF      csr
  hold_csr_ss func  SS      csr
  shift       shift {SS TT FF} all
  typical     func  TT      all
  finish      func  SS      all
  final       func  {SS FF} no_csr
}
set input final
set found 0
foreach {name mode corners paths} $steps {
  if {$name eq $step} {
    set found 1
    break
  }
  set input eco_$name
}
if {!$found} {
  error "ECO_STEP $step is not one of the ECO's steps"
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
set_dont_use $::env(DONT_USE_CELLS)
unset_dont_use [get_lib_cells */SDFH*]
set_wire_rc -clock -layer M5
set block [ord::get_db_block]
set reports $build/reports

# starting point
# The routed database's cells and nets are written down by the first step, so that the last one
# can tell what changed: cells are locked around legalisation, so that only the new and resized
# ones move, and a net that gains or loses a pin (a removed buffer's loads, say) is routed again
# even where none of its cells changed.
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
set state $build/eco_start.tcl
if {$step eq [lindex $steps 0]} {
  remove_fillers
  set file [open $state w]
  foreach inst [$block getInsts] {
    puts $file [list dict set start_master [$inst getName] [[$inst getMaster] getName]]
    puts $file [list dict set start_location [$inst getName] [$inst getLocation]]
  }
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      puts $file [list dict set start_pins [$net getName] [net_pins $net]]
    }
  }
  close $file
}
set start_master [dict create]
set start_location [dict create]
set start_pins [dict create]
source $state

# parasitics
# Repair runs without an incremental global route: started on a routed database, that route stops at
# the first net that repair changes (GRT-0703 in run 16's trial), and the global router skips nets
# that already have wires. Every net whose pins are as routed keeps its extracted values; a net that
# an earlier step made or changed is left out of the SPEF and keeps its placement estimate.
estimate_parasitics -placement
set changed {}
foreach net [$block getNets] {
  set name [$net getName]
  if {![$net isSpecial] && (![dict exists $start_pins $name] || [dict get $start_pins $name] ne [net_pins $net])} {
    lappend changed $name
  }
}
set spef $build/final.spef
if {[llength $changed]} {
  set file [open $build/eco_changed.txt w]
  puts $file [join $changed \n]
  close $file
  exec python3 [file join [file dirname [info script]] spef_filter.py] $build/final.spef \
    $build/eco_changed.txt $build/eco_kept.spef >@ stdout
  set spef $build/eco_kept.spef
}
foreach corner $corners {
  read_spef -corner $corner $spef
}

set ::clock_tree_built 1
if {$mode eq "func"} {
  read_constraints constraints/func.sdc
} else {
  read_sdc constraints/shift.sdc
}
if {$paths eq "no_csr"} {
  set_false_path -hold -from [get_clocks csr_clk]
  set_false_path -hold -to [get_clocks csr_clk]
} elseif {$paths eq "csr"} {
  set_false_path -hold -from [get_clocks clk] -to [get_clocks clk]
}

proc report_slack {title} {
  foreach corner $::corners {
    set scene [sta::find_scene $corner]
    utl::info FLW 401 [format "%s, %s at %s: setup %.1f ps (TNS %.1f ps), hold %.1f ps (TNS %.1f ps), %d cells" \
      $title "$::step ($::mode, $::paths)" $corner \
      [sta::time_sta_ui [sta::worst_slack_scene $scene max]] [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
      [sta::time_sta_ui [sta::worst_slack_scene $scene min]] [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]] \
      [llength [[ord::get_db_block] getInsts]]]
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}
report_slack "start"

# slew on extracted wires
# repair_design estimates each net that it visits from its placement, and there the nets that break
# the slew limit with their extracted wires look sound (run 16: 6 violations seen by repair_design
# against 115 pins on 3 nets in sign-off at FF). Each net with a pin over the limit here, with
# extracted parasitics loaded, gets a buffer for each group of its loads that share a 30 um square,
# placed at their centre, and a buffer driver below BUFx12f is replaced by it.
proc slew_violators {} {
  utl::teeStringBegin
  report_check_types -max_slew -violators
  set text [utl::teeStringEnd]
  set pins {}
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+/\S+)\s+\S+\s+\S+\s+\S+ \(VIOLATED\)} $line -> pin]} {
      lappend pins $pin
    }
  }
  return [lsort -unique $pins]
}
# The database keeps the netlist's escaped brackets in names (gen_entry\[0\]); reports print them bare.
proc db_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}
proc split_slow_nets {} {
  set block [ord::get_db_block]
  set nets [dict create]
  foreach pin [slew_violators] {
    set slash [string last / $pin]
    set inst [$block findInst [db_name [string range $pin 0 [expr {$slash - 1}]]]]
    if {$inst eq "NULL"} {
      error "slew violator $pin is not in the database"
    }
    set net [[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getNet]
    dict set nets [$net getName] $net
  }
  set micron [$block getDbUnitsPerMicron]
  set square [expr {30 * $micron}]
  set count 0
  foreach net [dict values $nets] {
    # A clock net is the tree stage's: a buffer here moves the arrival of everything below it, which
    # no later step balances again. Run 30's setup step split gate_feed_net_10 and upsized its feed,
    # and the next step read -108.6 ps of hold at SS between two of the chest window's gated parts.
    if {[$net getSigType] eq "CLOCK"} {
      puts "slew: clock net [$net getName] over the limit, left as the tree stage built it"
      continue
    }
    set driver NULL
    set groups [dict create]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
        continue
      }
      set box [[$iterm getInst] getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      dict lappend groups "[expr {$x / $square}] [expr {$y / $square}]" [list $iterm $x $y]
    }
    puts "slew: net [$net getName], [llength [$net getITerms]] pins in [dict size $groups] squares"
    foreach members [dict values $groups] {
      set pins {}
      set sx 0
      set sy 0
      foreach member $members {
        lassign $member iterm x y
        lappend pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        set sx [expr {$sx + $x}]
        set sy [expr {$sy + $y}]
      }
      set n [llength $members]
      incr count
      insert_buffer -buffer_cell BUFx4f_ASAP7_75t_L -net [get_nets [$net getName]] -load_pins $pins \
        -location [list [expr {double($sx) / $n / $micron}] [expr {double($sy) / $n / $micron}]] \
        -buffer_name eco_slew_$count -net_name eco_slew_net_$count
    }
    if {$driver ne "NULL"} {
      set master [[$driver getInst] getMaster]
      if {[regexp {^BUFx([0-9]+)f?_ASAP7_75t_(\w+)$} [$master getName] -> drive vt] && $drive < 12} {
        replace_cell [get_cells [[$driver getInst] getName]] BUFx12f_ASAP7_75t_$vt
      }
    }
  }
  puts "slew: [dict size $nets] nets split by $count buffers"
}

# clock delay for the registers that still miss
# Setup repair stops on paths long in logic: run 28's sign-off left branch 1's distance sum and the
# QR argmin at up to -7.3 ps at SS, while those registers' own paths had 47 to 310 ps left. Each
# register whose D still misses the 5 ps margin after repair, and whose paths from Q keep at least
# 40 ps, gets a BUFx2 between its clock net and its clock pin, at the register: its clock arrives
# later by the buffer, about 15 ps at SS. The hold steps after this one repair the register's
# inputs for the later clock, and the last step checks setup again. Port registers are left out, as
# the port budgets are set against the registers' mean arrival.
proc delay_late_registers {} {
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  set rows {}
  foreach path [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 -slack_max 5] {
    lappend rows [list [get_full_name [get_property $path endpoint]] [get_full_name [get_property $path startpoint]] \
      [get_property $path slack]]
  }
  set count 0
  set seen [dict create]
  foreach row $rows {
    lassign $row endpoint startpoint slack
    set slash [string last / $endpoint]
    if {$slash < 0 || [string first / $startpoint] < 0} {
      continue
    }
    set name [string range $endpoint 0 [expr {$slash - 1}]]
    if {[dict exists $seen $name]} {
      continue
    }
    dict set seen $name 1
    set clock_pin [get_pins -quiet $name/CLK]
    set out [get_pins -quiet $name/QN]
    if {![llength $out]} {
      set out [get_pins -quiet $name/Q]
    }
    if {![llength $clock_pin] || ![llength $out]} {
      continue
    }
    set down [find_timing_paths -path_delay max -from $out -group_path_count 1]
    if {![llength $down]} {
      continue
    }
    set down_slack [get_property $down slack]
    set down_end [get_full_name [get_property $down endpoint]]
    set to_port [llength [find_timing_paths -path_delay max -from $out -to [all_outputs] -group_path_count 1]]
    set from_port [llength [find_timing_paths -path_delay max -from [all_inputs] -to [get_pins $endpoint] -group_path_count 1]]
    if {$to_port || $from_port} {
      puts [format "clock delay: %s at %.1f ps left as is, a port register" $name $slack]
      continue
    }
    if {$down_slack < 40.0} {
      puts [format "clock delay: %s at %.1f ps left as is, its own paths keep %.1f ps to %s" $name $slack $down_slack $down_end]
      continue
    }
    set inst [$block findInst [db_name $name]]
    set box [$inst getBBox]
    incr count
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -net [get_nets -of_objects $clock_pin] -load_pins $clock_pin \
      -location [list [expr {[$box xMin] / double($micron)}] [expr {[$box yMin] / double($micron)}]] \
      -buffer_name eco_clock_delay_$count -net_name eco_clock_delay_net_$count
    puts [format "clock delay: %s at %.1f ps delayed, its own paths kept %.1f ps" $name $slack $down_slack]
  }
  puts "clock delay: $count registers"
}

# repair
if {$step eq "setup"} {
  split_slow_nets
  report_check_types -max_slew -violators
  repair_design -slew_margin 5 -verbose
  repair_timing -setup -setup_margin 5 -repair_tns 100 -max_iterations 1000 -skip_last_gasp -verbose
  report_slack "setup repaired"
  delay_late_registers
} elseif {$step eq "finish"} {
  # A session's own figure after repair reads the nets of the cells that it resized from their
  # placement. Read afresh, the finish step's +0.2 ps was -8.7 ps and the final step's +0.1 ps was
  # -3.4 ps (run 22's layout, ECO trial in run 27's record), so the two last setup repairs work to a
  # margin of 10 ps.
  repair_timing -setup -setup_margin 10 -repair_tns 100 -max_iterations 1000 -skip_last_gasp -verbose
} else {
  # The last step reads setup afresh first, for the reason above, and repairs it to the same margin.
  if {$step eq $last_step} {
    repair_timing -setup -setup_margin 10 -repair_tns 100 -max_iterations 1000 -skip_last_gasp -verbose
    report_slack "setup repaired"
  }
  # In shift the reset ports reach every register past the bypassed synchronizers, bounded to 1 ns,
  # which no functional step times. Run 31's hold stage left them at -13.0 ps at SS.
  if {$step eq "shift"} {
    repair_timing -setup -setup_margin 10 -repair_tns 100 -max_iterations 1000 -skip_last_gasp -verbose
    report_slack "setup repaired"
  }
  # The platform bars the HB delay cells with every drive under 1 (*xp*). Hold repair may use them,
  # since it places each beside its endpoint: with buffers alone, run 19's trial put 5,553 buffers
  # on 845 repairs at FF (RSZ-0032 counts the repairs). The wires are extracted here, so a margin
  # of 5 ps covers only the changed nets' routes. The last step once worked to 2 ps, and its
  # legalised database, read afresh, missed hold at FF by 7.4 ps on the chest window (run 27's
  # record); it now works to 5 ps as the others do.
  unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
  repair_timing -hold -hold_margin 5 -verbose
  if {$step eq "shift"} {
    # Port paths in shift. Their budgets are set against the register nearest the mean clock
    # arrival at every corner, and that register is chosen afresh from each reading's arrivals: with
    # the same three corners loaded, an analysis session on run 28's layout chose
    # u_qr.input_re[2][44] where sign-off's own extraction chose
    # u_qr.g_lane[1].u_project.update_re_im[0][12], 19.4 ps before the mean at FF, and s_axil_araddr's
    # paths into the CSR read data read +5.2 ps in the ECO against -5.9 ps in sign-off (run 28). With
    # every path from a register left out, the paths from the ports are repaired again to a margin
    # of 25 ps, which covers that choice. The stream inputs are left out too: their hold paths are
    # the functional mode's, with the same budget, and the functional steps repair them with SS
    # loaded, which keeps their setup. Shift mode's setup is its 5 ns period, so a repair here sees
    # none: run 29's put a 69 ps buffer on chest_tvalid, and the chest gates' enables then missed
    # setup at SS in func by up to 18 ps.
    report_slack "all paths repaired"
    set_false_path -hold -from [all_registers]
    set_false_path -hold -from [get_ports {chest_tdata[*] chest_tuser[*] chest_tvalid chest_tlast rxv_tdata[*] rxv_tuser[*] rxv_tvalid rxv_tlast llr_tready}]
    repair_timing -hold -hold_margin 25 -verbose
  }
}
report_slack "repaired"
if {$step ne $last_step} {
  write_db $build/eco_$step.odb
  exit
}

# legalisation
# A cell whose new master has the old one's outline and pin shapes (a threshold voltage swap) keeps
# its place and its wires, like an unchanged one.
proc footprint {master_name} {
  set master [[ord::get_db] findMaster $master_name]
  set shapes [list [$master getWidth] [$master getHeight]]
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend shapes [list [$mterm getName] [[$box getTechLayer] getName] \
          [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return $shapes
}
set footprints [dict create]
proc same_footprint {old new} {
  global footprints
  foreach master [list $old $new] {
    if {![dict exists $footprints $master]} {
      dict set footprints $master [footprint $master]
    }
  }
  return [expr {[dict get $footprints $old] eq [dict get $footprints $new]}]
}
proc kept {inst} {
  global start_master
  set name [$inst getName]
  return [expr {[dict exists $start_master $name]
    && [same_footprint [dict get $start_master $name] [[$inst getMaster] getName]]}]
}

set locked {}
foreach inst [$block getInsts] {
  if {[kept $inst] && [$inst getPlacementStatus] ne "LOCKED" && [$inst getPlacementStatus] ne "FIRM"} {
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
# A net whose pins were added, removed, moved or given new shapes is routed again from scratch.
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![kept $inst] || [dict get $start_location $name] ne [$inst getLocation]} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
}
foreach net [$block getNets] {
  set name [$net getName]
  if {![$net isSpecial] && (![dict exists $start_pins $name] || [dict get $start_pins $name] ne [net_pins $net])} {
    dict set touched $name $net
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

# New cells by the name that the tools gave them, to account for every one
set added [dict create]
foreach inst [$block getInsts] {
  if {![dict exists $start_master [$inst getName]]} {
    dict incr added [regsub -all {[0-9]+} [$inst getName] N]
  }
}
dict for {pattern count} $added {
  puts "ECO: $count new cells named $pattern"
}

# The global router routes only the nets without wires, that is those of the ECO, with the routing
# stage's layers and adjustment, and the detailed router keeps every other net's wires.
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_routing_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.25
global_route -verbose
write_db $build/eco_placed.odb
