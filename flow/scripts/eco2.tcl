# eco2: the last setup and hold repairs, on the ECO's routed database and its own extraction
#
# The ECO's sessions read each net that they did not change with the routing stage's extraction, but
# its detailed route moves the wires beside the cells that it adds, so the routed ECO layout times
# differently. In run 31 the ECO read hold at +5.0 ps at SS and FF, and its routed layout missed by
# 4.7 ps on chest_tdata[74], whose port net went from 15.8 to 10.9 fF untouched by the ECO itself.
# This round reads that layout as sign-off does and repairs what is left, with few enough cells that
# its own route moves little.
#
# The steps run in this order (ECO2_STEP), each reading the database that the one before wrote:
#   ports       (func, SS): input buffers of late ports moved beside their pins
#   setup       (func, SS): setup repair
#   hold        (func, SS and FF): hold repair, the csr_clk paths left out
#   hold_csr_ff (func, FF) and hold_csr_ss (func, SS): hold repair of the csr_clk paths alone
#   shift       (shift, SS, TT and FF): hold repair
#   typical     (func, TT): hold repair
#   final       (func, SS and FF): setup repair, then hold repair with the csr_clk paths left out;
#               legalisation and the global route of the changed nets (eco2_placed.odb)
# The corners are split as in the ECO, for the reasons given there.

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] eco_procs.tcl]

set step $::env(ECO2_STEP)
set steps {
  ports       func  SS         all
  setup       func  SS         all
  hold        func  {SS FF}    no_csr
  hold_csr_ff func  FF         csr
  hold_csr_ss func  SS         csr
  shift       shift {SS TT FF} all
  typical     func  TT         all
  final       func  {SS FF}    no_csr
}
set input eco
set found 0
foreach {name mode corners paths} $steps {
  if {$name eq $step} {
    set found 1
    break
  }
  set input eco2_$name
}
if {!$found} {
  error "ECO2_STEP $step is not one of the round's steps"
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

# starting point
set state $build/eco2_start.tcl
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
# The ECO layout's extraction for every net as routed; a net that this round changed keeps its
# placement estimate.
estimate_parasitics -placement
set spef $build/eco.spef
set changed [dict keys [changed_nets]]
if {[llength $changed]} {
  set file [open $build/eco2_changed.txt w]
  puts $file [join $changed \n]
  close $file
  exec python3 [file join [file dirname [info script]] spef_filter.py] $build/eco.spef \
    $build/eco2_changed.txt $build/eco2_kept.spef >@ stdout
  set spef $build/eco2_kept.spef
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
report_slack "start"

# input buffers of late ports
# Placement put a port's own buffer beside the logic that it feeds, up to 127 um from its pin, so the
# port's driver (BUFx2 in the constraints) drives the whole wire. In run 31 rxv_tvalid took 83.8 ps at
# SS into 20.3 fF, and the context slots' clock gate enables behind it missed setup by 33.3 ps; with
# its BUFx12f at the pin driving the same wire, an analysis session read +46.7 ps. Each input whose
# worst setup path misses the margin, and whose single load is a buffer over 20 um away, gets that
# buffer moved to the pin. Legalisation in the last step puts it in the nearest free site.
proc move_port_buffers {margin} {
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set count 0
  foreach port [all_inputs -no_clocks] {
    set name [get_full_name $port]
    set path [find_timing_paths -path_delay max -from $port -group_path_count 1]
    if {![llength $path] || [get_property $path slack] >= $margin} {
      continue
    }
    set slack [get_property $path slack]
    set bterm [$block findBTerm $name]
    set loads [[$bterm getNet] getITerms]
    set inst [[lindex $loads 0] getInst]
    if {[llength $loads] != 1 || ![string match BUF* [[$inst getMaster] getName]]} {
      puts [format "port buffer: %s at %.1f ps has no single buffer as its load, left as is" $name $slack]
      continue
    }
    set pin [$bterm getBBox]
    set master [$inst getMaster]
    set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
    set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
    lassign [$inst getLocation] old_x old_y
    set distance [expr {(abs($old_x - $x) + abs($old_y - $y)) / double($micron)}]
    if {$distance < 20} {
      puts [format "port buffer: %s at %.1f ps, %s stands %.1f um from the pin, left as is" $name $slack [$inst getName] $distance]
      continue
    }
    $inst setLocation $x $y
    incr count
    puts [format "port buffer: %s at %.1f ps, %s moved %.1f um to the pin" $name $slack [$inst getName] $distance]
  }
  puts "port buffer: $count moved"
}

# repair
# A moved buffer's nets keep their old extraction in this session, so repair waits for the next one,
# which reads them from their placement.
if {$step eq "ports"} {
  move_port_buffers 10

  # The moved buffers' nets are routed again in any case, so their wires go now. On a database on
  # which every net has wires, repair stops in the global router's callback for changed nets
  # (signal 11 in GlobalRouter::addDirtyNet, OpenROAD 26Q2, seen on the ECO layout of run 31), so
  # the round cannot go on without a change here.
  foreach net [dict values [changed_nets]] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  if {[design_is_routed]} {
    utl::error FLW 402 "no port buffer moved, and repair cannot run on a database on which every net has wires"
  }
} elseif {$step eq "setup"} {
  repair_timing -setup -setup_margin 10 -repair_tns 100 -max_iterations 1000 -skip_last_gasp -verbose
} else {
  if {$step eq $last_step} {
    repair_timing -setup -setup_margin 10 -repair_tns 100 -max_iterations 1000 -skip_last_gasp -verbose
    report_slack "setup repaired"
  }
  # The HB delay cells, which the platform bars, serve hold repair as in the ECO.
  unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
  repair_timing -hold -hold_margin 5 -verbose
}
report_slack "repaired"
if {$step ne $last_step} {
  write_db $build/eco2_$step.odb
  exit
}

# legalisation
# Only new, resized and moved cells are placed again.
set locked {}
foreach inst [$block getInsts] {
  if {[unchanged $inst] && [$inst getPlacementStatus] ni {LOCKED FIRM}} {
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
set touched [changed_nets]
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "ECO2: [expr {[llength [$block getInsts]] - [dict size $start_master]}] cells added,\
  [dict size $touched] nets to route again"

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_routing_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.25
global_route -verbose
write_db $build/eco2_placed.odb
