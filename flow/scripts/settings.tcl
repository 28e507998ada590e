# settings shared by the flow stages

set design banian_msd
set build $::env(BUILD_DIR)
set platform $::env(FLOW_HOME)/platforms/asap7
set macro_master fakeram7_2048x39

# floorplan targets
set target_utilization 46.0
set macro_halo 2.16
set channel_width 20.0
set scan_chains 16

# routing
set min_routing_layer M2
set max_routing_layer M7
set min_clock_routing_layer M4

# Liberty files of a corner, LVT first
set vt_tags {L R SL}
proc liberty_files {corner} {
  global platform vt_tags macro_master
  set files {}
  foreach vt $vt_tags {
    lappend files $platform/lib/NLDM/asap7sc7p5t_AO_${vt}VT_${corner}_nldm_211120.lib.gz
    lappend files $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}VT_${corner}_nldm_220122.lib.gz
    lappend files $platform/lib/NLDM/asap7sc7p5t_OA_${vt}VT_${corner}_nldm_211120.lib.gz
    lappend files $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}VT_${corner}_nldm_211120.lib.gz
    lappend files $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_${corner}_nldm_220123.lib
  }
  lappend files $platform/lib/NLDM/$macro_master.lib
  return $files
}

# The stage stops on a name that matches nothing and on any complaint of check_setup
# (unconstrained endpoints, ports without delays, unclocked registers, loops).
proc read_constraints {sdc} {
  utl::teeStringBegin
  read_sdc $sdc
  set messages [utl::teeStringEnd]
  if {[regexp {\[WARNING STA-\d+\][^\n]*not found} $messages]} {
    utl::error FLW 1 "$sdc names objects that do not exist"
  }

  # scan enable
  # The functional constraints hold scan_en low, which would leave the scan inputs of the flops
  # without hold repair. The flow frees it, and keeps only its hold paths, because its setup is
  # judged at the shift clock in the shift mode, where it is high.
  unset_case_analysis [get_ports scan_en]
  set_false_path -setup -from [get_ports scan_en]

  # fanout
  # Repair sized two placement buffers for 85 and 108 loads on estimated wires, and extracted
  # they reached 446 ps at SS (run 17), against the Liberty limit of 320 ps. Slew grows with the
  # load, so those wires met the limit up to about 60 loads; half of that leaves room for what
  # the estimate misses.
  set_max_fanout 32 [current_design]

  utl::teeStringBegin
  check_setup -verbose
  set messages [utl::teeStringEnd]
  if {$messages ne ""} {
    utl::error FLW 2 "check_setup is not clean with $sdc"
  }
}
