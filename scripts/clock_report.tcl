# Clock insertion delay and skew at the port registers and the SRAM clock pins, at one corner

source flow/scripts/settings.tcl

set design $build/final.odb
if {[info exists ::env(DESIGN_DB)]} {
  set design $::env(DESIGN_DB)
}

# One corner a session: with two loaded, csr_clk takes the slow latency up to its gate at the
# fast corner too.
set corner SS
if {[info exists ::env(CLOCK_CORNER)]} {
  set corner $::env(CLOCK_CORNER)
}
source $platform/liberty_suppressions.tcl
foreach file [liberty_files $corner] {
  read_liberty $file
}
read_db $design
source $platform/setRC.tcl
set_wire_rc -clock -layer M5

# parasitics
if {[grt::have_detailed_routes]} {
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  set spef [file rootname $design].clock_report.spef
  write_spef $spef
  read_spef $spef
} else {
  estimate_parasitics -placement
}

set ::clock_tree_built 1
read_sdc constraints/func.sdc

set root_loads [llength [[[[ord::get_db_block] findBTerm clk] getNet] getITerms]]
if {$root_loads > 2} {
  error "The clk port drives $root_loads pins itself, so the clock tree is not built"
}

# port registers
# Clock, resets and the test controls reach every register and are left out.
set static_ports {clk rst_n csr_rst_n scan_en test_mode}
set port_registers {}
set inputs {}
foreach port [all_inputs] {
  if {[get_full_name $port] ni $static_ports} {
    lappend inputs $port
  }
}
foreach path [find_timing_paths -from $inputs -path_delay max -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
  dict set port_registers [get_full_name [get_cells -of_objects [get_property $path endpoint]]] 1
}
foreach path [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
  set start [get_property $path startpoint]
  if {[get_property $start is_port]} {
    continue
  }
  dict set port_registers [get_full_name [get_cells -of_objects $start]] 1
}
if {[dict size $port_registers] == 0} {
  error "No register found on a port path"
}

proc summary {values} {
  set sorted [lsort -real $values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  return [format "%4d pins, %6.1f to %6.1f ps, mean %6.1f, skew %5.1f" [llength $values] \
    [lindex $sorted 0] [lindex $sorted end] $mean [expr {[lindex $sorted end] - [lindex $sorted 0]}]]
}

# arrivals
# The latencies come from the signoff helper that the SDC sources, so that they are measured
# on the same active edge and in the same way as the port budgets.
set srams {}
foreach inst [get_cells *] {
  if {[[[ord::get_db] findMaster [get_property $inst ref_name]] isBlock]} {
    lappend srams [get_full_name $inst]
  }
}
set latencies [::clock_arrival::latencies]
foreach clock [dict keys $latencies] {
  set groups [dict create "all registers" {} "port registers" {} "SRAM clock pins" {}]
  dict for {pin corners} [dict get $latencies $clock] {
    set time [sta::time_sta_ui [lindex [dict values $corners] 0]]
    set inst [get_full_name [get_cells -of_objects $pin]]
    if {$inst in $srams} {
      dict lappend groups "SRAM clock pins" $time
      continue
    }
    dict lappend groups "all registers" $time
    if {[dict exists $port_registers $inst]} {
      dict lappend groups "port registers" $time
    }
  }
  dict for {group values} $groups {
    if {[llength $values]} {
      puts [format "%-8s %-5s %-16s %s" $clock $corner $group [summary $values]]
    }
  }
}
