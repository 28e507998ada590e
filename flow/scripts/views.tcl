# views: hand-off views of the layout that sign-off judges, for one corner (CORNER = SS, TT or FF)
#
# Each corner runs in a session of its own. With several corners loaded, write_timing_model gives
# the fast view the slow clock-to-output, which would hide hold misses at the modem top level.
# The SS session, which runs first, also writes the views that do not depend on the corner.

source [file join [file dirname [info script]] settings.tcl]

set corner $::env(CORNER)
if {$corner ni {SS TT FF}} {
  utl::error FLW 900 "CORNER is $corner, not SS, TT or FF"
}
set layout final
if {[info exists ::env(LAYOUT)]} {
  set layout $::env(LAYOUT)
}
set database $build/$layout.odb
set stream $build/$layout.gds
set chain_file $build/scan_chains.txt
set order_file flow/pin_order.csv
set bump_file signoff/bumps.toml

# inputs
foreach input [list $database $stream $chain_file $order_file $bump_file constraints/func.sdc constraints/shift.sdc] {
  if {![file isfile $input] || [file size $input] == 0} {
    utl::error FLW 901 "$input is missing or empty"
  }
}

set views $build/views
file mkdir $views
set readme $views/README.txt
set database_sum [lindex [exec sha256sum $database] 0]

# The corner sessions must all read the database that the SS session recorded.
if {$corner ne "SS"} {
  if {![file exists $readme]} {
    utl::error FLW 902 "$readme is missing: the SS session writes it first"
  }
  set record [open $readme]
  set recorded [regexp -inline -line {^database sha256 +(\S+)} [read $record]]
  close $record
  if {[lindex $recorded 1] ne $database_sum} {
    utl::error FLW 903 "$database has changed since the SS session wrote its views"
  }
}

source $platform/liberty_suppressions.tcl
foreach file [liberty_files $corner] {
  read_liberty $file
}
read_db $database
set block [ord::get_db_block]

if {$corner eq "SS"} {

  # record
  set commit [exec git rev-parse HEAD]
  if {[exec git status --porcelain --untracked-files=no] ne ""} {
    append commit " with local changes"
  }
  set record [open $readme w]
  puts $record "banian_msd hand-off views, written by make views (flow/scripts/views.tcl)"
  puts $record ""
  puts $record [format "%-17s %s" layout $layout]
  puts $record [format "%-17s %s" database $database]
  puts $record [format "%-17s %s" "database sha256" $database_sum]
  puts $record [format "%-17s %s" "GDS sha256" [lindex [exec sha256sum $stream] 0]]
  puts $record [format "%-17s %s" commit $commit]
  puts $record [format "%-17s %s" written [clock format [clock seconds] -format {%Y-%m-%d %H:%M %Z}]]
  puts $record [format "%-17s %s" OpenROAD [ord::openroad_version]]

  # GDS
  # The routing stage streams the database with its fillers, so the copy is the layout as judged.
  exec cp --dereference $stream $views/banian_msd.gds

  # netlists
  write_verilog -remove_cells {TAPCELL* FILLER*} $views/banian_msd.v
  write_verilog -include_pwr_gnd -remove_cells {TAPCELL* FILLER*} $views/banian_msd_power.v

  # constraints and pin order
  file copy -force constraints/func.sdc $views/banian_msd_func.sdc
  file copy -force constraints/shift.sdc $views/banian_msd_shift.sdc
  file copy -force $order_file $views/pin_order.csv

  # scan chains
  # The chain file comes from the scan stage, so every flop it names must still be a scan flop of
  # this database, and the chains must hold each of them once. The file drops the database's
  # escapes from the names.
  set scan_flops {}
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      dict set scan_flops [string map {\\ ""} [$inst getName]] 1
    }
  }
  set chains {}
  set input [open $chain_file]
  foreach line [split [read $input] \n] {
    if {[regexp {^chain (\d+) (\S+) (\S+) length (\d+) parity (\d)$} $line -> chain scan_in scan_out length parity]} {
      dict set chains $chain [list $scan_in $scan_out $length $parity 0]
    } elseif {[regexp {^  (\S+)$} $line -> name]} {
      if {![dict exists $scan_flops $name]} {
        utl::error FLW 910 "$chain_file lists $name in chain $chain, which is no scan flop of $database or is listed twice"
      }
      dict unset scan_flops $name
      dict set chains $chain [lreplace [dict get $chains $chain] 4 4 [expr {[lindex [dict get $chains $chain] 4] + 1}]]
    }
  }
  close $input
  if {[dict size $chains] != $scan_chains} {
    utl::error FLW 911 "$chain_file holds [dict size $chains] chains, not $scan_chains"
  }
  dict for {chain fields} $chains {
    lassign $fields scan_in scan_out length parity found
    if {$found != $length || $scan_in ne "scan_in\[$chain\]" || $scan_out ne "scan_out\[$chain\]"} {
      utl::error FLW 912 "chain $chain of $chain_file: $scan_in to $scan_out, length $length, $found flops listed"
    }
  }
  if {[dict size $scan_flops]} {
    utl::error FLW 913 "[dict size $scan_flops] scan flops of $database are on no chain of $chain_file, [lindex [dict keys $scan_flops] 0] among them"
  }
  exec cp --dereference $chain_file $views/scan_chains.txt

  # abstract
  # write_abstract_lef gives every M9 strap as a supply pin and obstructs each layer only up to its
  # last shape. The supply pins are rewritten as the bump pads at which the IR drop check feeds the
  # grid. M1 to M8 are obstructed over the whole outline, and M9 by its straps outside the pads,
  # so that the top level's bump vias land on the pads clear of any obstruction.
  close [file tempfile raw_lef .lef]
  write_abstract_lef -bloat_occupied_layers $raw_lef
  set input [open $raw_lef]
  set raw_lines [split [read $input] \n]
  close $input
  file delete $raw_lef

  set header {}
  set pins {}
  set obstructed {}
  set section header
  foreach line $raw_lines {
    if {$section eq "header" && [regexp {^  PIN (\S+)$} $line -> pin]} {
      set section pin
    }
    switch $section {
      header {
        lappend header $line
        regexp {^  SIZE (\S+) BY (\S+) ;} $line -> width height
      }
      pin {
        if {[regexp {^  PIN (\S+)$} $line -> pin]} {
          dict set pins $pin {}
        }
        dict lappend pins $pin $line
        if {$line eq "  END $pin"} {
          set section between
        }
      }
      between {
        if {[regexp {^  PIN (\S+)$} $line -> pin]} {
          set section pin
          dict set pins $pin [list $line]
        } elseif {$line eq "  OBS"} {
          set section obstruction
        }
      }
      obstruction {
        if {[regexp {^    LAYER (\S+) ;} $line -> layer]} {
          lappend obstructed $layer
        } elseif {$line eq "  END"} {
          set section end
        }
      }
    }
  }
  if {![info exists width] || [llength $obstructed] == 0} {
    utl::error FLW 920 "write_abstract_lef gave no size or no obstruction"
  }

  proc pin_rectangles {text} {
    set rectangles {}
    foreach line $text {
      if {[regexp {^\s+LAYER (\S+) ;} $line -> layer]} {
        continue
      }
      if {[regexp {^\s+RECT\s+(\S+) (\S+) (\S+) (\S+) ;} $line -> x0 y0 x1 y1]} {
        lappend rectangles [list $layer $x0 $y0 $x1 $y1]
      }
    }
    return $rectangles
  }

  # signal pins in the written order
  # Along each edge the pins must follow the order file: west to east on the south edge, south to
  # north on the west edge.
  set ordered {}
  set last_position {}
  set input [open $order_file]
  foreach line [split [read $input] \n] {
    if {![regexp {^(south|west),[^,]*,(\S+)$} $line -> edge pin]} {
      continue
    }
    if {![dict exists $pins $pin]} {
      utl::error FLW 921 "$order_file names $pin, which the abstract does not have"
    }
    lassign [lindex [pin_rectangles [dict get $pins $pin]] 0] layer x0 y0 x1 y1
    if {$edge eq "south"} {
      set on_edge [expr {$y0 == 0}]
      set position $x0
    } else {
      set on_edge [expr {$x0 == 0}]
      set position $y0
    }
    if {!$on_edge || ([dict exists $last_position $edge] && $position <= [dict get $last_position $edge])} {
      utl::error FLW 922 "$pin at ($x0, $y0) on $layer is out of the order of $order_file on the $edge edge"
    }
    dict set last_position $edge $position
    lappend ordered $pin
  }
  close $input
  foreach pin [dict keys $pins] {
    if {$pin ni $ordered && $pin ni {VDD VSS}} {
      utl::error FLW 923 "$pin is missing from $order_file"
    }
  }

  # supply pins on the bump pads
  # Each bump feeds its strap at five points 4 um apart, so one pad spans the points of a bump.
  set sources {}
  set input [open $bump_file]
  foreach line [split [read $input] \n] {
    if {[regexp {^sources\.(\S+) = \[} $line -> net]} {
      continue
    }
    if {[regexp {^\s*\["(\S+)", (\S+), (\S+)\],?$} $line -> layer x y]} {
      dict lappend sources $net [list $layer $x $y]
    }
  }
  close $input
  set supply_lines {}
  set strap_obstructions {}
  foreach net {VDD VSS} {
    if {![dict exists $sources $net] || ![dict exists $pins $net]} {
      utl::error FLW 924 "$net has no bump in $bump_file or no pin in the abstract"
    }
    set straps [pin_rectangles [dict get $pins $net]]
    set pads {}
    foreach point [lsort -real -index 1 [lsort -real -index 2 [dict get $sources $net]]] {
      lassign $point layer x y
      lassign [lindex $pads end] pad_x pad_y0 pad_y1
      if {[llength $pads] && $x == $pad_x && $y - $pad_y1 <= 4.0 + 1e-6} {
        lset pads end 2 $y
      } else {
        lappend pads [list $x $y $y $layer]
      }
    }
    set rectangles {}
    set on_strap {}
    foreach pad $pads {
      lassign $pad x y0 y1 layer
      set found {}
      foreach strap $straps {
        lassign $strap strap_layer sx0 sy0 sx1 sy1
        if {$strap_layer eq $layer && $sx0 <= $x && $x <= $sx1 && $sy0 <= $y0 && $y1 <= $sy1} {
          set found $strap
          break
        }
      }
      if {$found eq ""} {
        utl::error FLW 925 "the $net bump at x $x, y $y0 to $y1 on $layer lies on no $net strap of the abstract"
      }
      lassign $found strap_layer sx0 sy0 sx1 sy1
      lappend rectangles "        RECT  $sx0 $y0 $sx1 $y1 ;"
      dict lappend on_strap $found [list $y0 $y1]
    }
    lappend supply_lines "  PIN $net"
    foreach line [dict get $pins $net] {
      if {[regexp {^    (DIRECTION|USE) } $line]} {
        lappend supply_lines $line
      }
    }
    lappend supply_lines "    PORT" "      LAYER $layer ;" {*}$rectangles "    END" "  END $net"
    puts "$net: [llength $rectangles] bump pads on [dict size $on_strap] of [llength $straps] $layer straps"

    # strap obstructions outside the pads
    foreach strap $straps {
      lassign $strap strap_layer sx0 sy0 sx1 sy1
      set bottom $sy0
      set spans {}
      if {[dict exists $on_strap $strap]} {
        set spans [lsort -real -index 0 [dict get $on_strap $strap]]
      }
      foreach span [concat $spans [list [list $sy1 $sy1]]] {
        lassign $span y0 y1
        if {$y0 > $bottom} {
          dict lappend strap_obstructions $strap_layer "     RECT  $sx0 $bottom $sx1 $y0 ;"
        }
        set bottom $y1
      }
    }
  }

  set lef [open $views/banian_msd.lef w]
  puts $lef [join $header \n]
  foreach pin $ordered {
    puts $lef [join [dict get $pins $pin] \n]
  }
  puts $lef [join $supply_lines \n]
  puts $lef "  OBS"
  foreach layer $obstructed {
    puts $lef "    LAYER $layer ;"
    if {[dict exists $strap_obstructions $layer]} {
      puts $lef [join [dict get $strap_obstructions $layer] \n]
    } else {
      puts $lef "     RECT  0 0 $width $height ;"
    }
  }
  puts $lef "  END"
  puts $lef "END $design"
  puts $lef "END LIBRARY"
  close $lef

  # chains and files in the record
  puts $record ""
  puts $record "scan chains (scan_chains.txt), as stitched; parity 1: scan_out is the inverse of scan_in"
  dict for {chain fields} $chains {
    lassign $fields scan_in scan_out length parity
    puts $record [format "  chain %2d  %-13s %-14s length %4d  parity %d" $chain $scan_in $scan_out $length $parity]
  }
  puts $record ""
  puts $record "files"
  foreach {file text} {
    banian_msd.gds          "copy of the layout's GDS, with fillers"
    banian_msd.lef          "abstract: pins in the order of pin_order.csv, VDD and VSS on the M9 bump pads, M1 to M8 obstructed, M9 by its straps"
    banian_msd.v            "routed, scanned netlist, without tap and filler cells"
    banian_msd_power.v      "the same netlist with VDD and VSS on every cell"
    banian_msd.spef         "parasitics extracted from the layout (one set of rules serves every corner)"
    banian_msd_SS.lib       "timing model at SS, functional mode, without the input driving cell"
    banian_msd_TT.lib       "timing model at TT, the same"
    banian_msd_FF.lib       "timing model at FF, the same"
    banian_msd_clock_SS.txt "clock insertion delay at SS"
    banian_msd_clock_TT.txt "clock insertion delay at TT"
    banian_msd_clock_FF.txt "clock insertion delay at FF"
    banian_msd_func.sdc     "functional constraints, as sign-off reads them"
    banian_msd_shift.sdc    "scan shift constraints, as sign-off reads them"
    pin_order.csv           "written pin order"
    scan_chains.txt         "scan chain order from scan_in, flop by flop"
    SHA256SUMS              "checksums of every file here"
  } {
    puts $record [format "  %-24s %s" $file $text]
  }
  close $record
}

# parasitics
# ASAP7 has one set of extraction rules, so the SPEF is the same at every corner. Extraction drops
# the router's patches from the database in memory, so it follows every view written from it.
set spef $views/banian_msd.spef
if {![file exists $spef]} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $spef
}
read_spef $spef

# constraints
# The timing models are written without the input driving cell, which write_timing_model would
# count into every arc of the clock port. The top level sets its own drivers.
set ::clock_tree_built 1
set input [open constraints/func.sdc]
set text [read $input]
close $input
set undriven [file tempfile undriven_sdc .sdc]
puts $undriven [regsub -all -line {^set_driving_cell .*$} $text {}]
close $undriven
read_sdc $undriven_sdc
file delete $undriven_sdc
set_propagated_clock [all_clocks]

write_timing_model -library_name banian_msd_$corner $views/banian_msd_$corner.lib

# insertion delay
# The arrivals come from the signoff helper that the constraints source, so they are the ones that
# the port budgets count from: each register's active edge, midway between early and late, with the
# SRAM clock pins left out. They are read from an ideal edge at the clk port, as in the timing
# models, and again with the constraints' driving cell at the port.
proc arrivals {} {
  set found {}
  dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
    set times {}
    dict for {pin corners} $pins {
      lappend times [sta::time_sta_ui [lindex [dict values $corners] 0]]
    }
    dict set found $clock $times
  }
  return $found
}
set from_port [arrivals]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports clk]

# csr_clk keeps the source latency that it had before the drive changed until every delay is
# found again (403.8 against 466.5 ps at SS on run 16's layout).
sta::delays_invalid
set driven [arrivals]

set report [open $views/banian_msd_clock_$corner.txt w]
puts $report "# banian_msd clock insertion delay at $corner, $layout.odb (sha256 $database_sum)"
puts $report "# Arrival of each clock's active edge at the block's registers, in ps, midway between early and"
puts $report "# late, SRAM clock pins left out. The port column counts from an ideal edge at the clk port, as the"
puts $report "# timing models do; the driven column has BUFx2_ASAP7_75t_R at clk, as the constraints' port"
puts $report "# budgets, which count from that mean."
puts $report [format "%-8s %9s %10s %8s %8s %11s" clock registers "port mean" least greatest "driven mean"]
foreach clock {clk csr_clk} {
  if {![dict exists $from_port $clock]} {
    utl::error FLW 930 "$clock reaches no register"
  }
  set times [lsort -real [dict get $from_port $clock]]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  set driven_times [dict get $driven $clock]
  set driven_mean [expr {[tcl::mathop::+ {*}$driven_times] / [llength $driven_times]}]
  set line [format "%-8s %9d %10.1f %8.1f %8.1f %11.1f" $clock [llength $times] $mean [lindex $times 0] [lindex $times end] $driven_mean]
  puts $report $line
  puts "$corner $line"
}
close $report
