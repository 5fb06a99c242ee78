source $::env(COMMON_DIR)/platform.tcl
source $::env(COMMON_DIR)/sdc.tcl
set_thread_count $::env(THREADS)
set out [file normalize $::env(OUT_DIR)]
set reports $out/reports
set step $::env(ROUTE_STEP)

if {$step eq "global"} {
  read_db $out/6_cts.odb
  set corners {slow fast}
  source $::env(COMMON_DIR)/libraries.tcl
  if {$::env(LANE_LIB_SLOW) ne ""} {
    read_liberty -corner slow $::env(LANE_LIB_SLOW)
    read_liberty -corner fast $::env(LANE_LIB_FAST)
  }
  set ::clock_tree_built 1
  read_sdc_checked $::env(TOP_SDC)
  source $::env(COMMON_DIR)/rc.tcl
  source $::env(TOP_DIR)/layer_rc.tcl
  set_wire_rc -signal -layers {M4 M5}
  source $::env(TOP_DIR)/partition_budgets.tcl
  source $::env(TOP_DIR)/partition_clock.tcl
  source $::env(TOP_DIR)/partition_tracks.tcl
  reference_partition_budgets
  set_dont_use $dont_use

  # GLOBAL ROUTE
  # The long wires take M4 to M7 (long_wires.tcl); the clock trunks' guides move to M6 and M7
  # after the last route, and the router keeps the leaf nets on the signal layers. M2 keeps half
  # its tracks for the spine cells' pins, as at the placement's global route. The resistance-aware
  # layer assignment puts the nets of the least slack on the upper layers besides: on top-20's tree
  # it took setup on the global route from -81.5 to -63.1 ps alone (run top-21-groute).
  source $::env(TOP_DIR)/long_wires.tcl
  space_host_valid_wires [ord::get_db_block]
  set_global_routing_layer_adjustment M2 0.5
  set_global_routing_layer_adjustment M3 0.25
  set_global_routing_layer_adjustment M4-M7 0.1
  open_partition_tracks
  route_long_wires_high {
    tee -file $reports/7_1_groute_layers.rpt [list global_route -congestion_iterations $::env(TOP_GROUTE_ITERATIONS) \
      -allow_congestion -verbose -resistance_aware -congestion_report_file $reports/7_1_groute_congestion.rpt]
  }
  close_partition_tracks

  # REPAIR
  # On the route's parasitics, with the scan enables free as in the tree's stage. The resizer
  # takes them as read from a file, so that it estimates only the nets that it changes, from
  # placement, and never calls the router: with the route's own parasitics each change sends the
  # router through its whole grid again, and the electrical pass had not reported after 13 minutes
  # on top-29's route, or after 45 minutes on top-18's. The router's incremental session then
  # routes only the nets that repair and legalisation changed, with the long wires on M4 to M7 as
  # in the first route. Left to the router's choice, those nets took M2 and M3, and the repaired
  # netlist of run full-04 timed -66.5 ps on the parasitics from before the repair and -160.4 ps
  # on those after it: one crossbar net that the repair split ran 128 um on M2 and 134 um on M3,
  # and its stage took 205 ps. TOP_ROUTE_REPAIR = 0 leaves the repair out.
  if {$::env(TOP_ROUTE_REPAIR)} {
    set block [ord::get_db_block]
    source $::env(TOP_DIR)/eco_state.tcl
    rename_nets_off_cells $block
    set test_ports [get_ports {scan_en scan_mode}]
    unset_case_analysis $test_ports
    estimate_parasitics -global_routing -spef_file $out/7_1_groute_before_repair.spef
    report_worst_slack -max > $reports/7_1_groute_before_repair.rpt
    report_worst_slack -min >> $reports/7_1_groute_before_repair.rpt
    report_check_types -max_slew -violators >> $reports/7_1_groute_before_repair.rpt
    estimate_parasitics -placement
    foreach corner {slow fast} {
      read_spef -corner $corner $out/7_1_groute_before_repair_$corner.spef
    }
    set masters [dict create]
    foreach inst [$block getInsts] {
      dict set masters [$inst getName] [[$inst getMaster] getName]
    }
    open_partition_tracks
    global_route -start_incremental
    close_partition_tracks
    repair_design -slew_margin 10 -cap_margin 10
    repair_timing -setup -setup_margin 5 -repair_tns 100 -skip_buffer_removal
    repair_timing -hold -hold_margin $::env(TOP_ROUTE_HOLD_MARGIN_PS)
    set_case_analysis 0 $test_ports

    # A resized register of a destination band leaves the band's group, which repair may have
    # filled with its buffers (DPL-0017 in top-29's ECO).
    set released 0
    foreach inst [$block getInsts] {
      set name [$inst getName]
      if {[$inst getGroup] eq "NULL" || ![dict exists $masters $name]} continue
      if {[dict get $masters $name] eq [[$inst getMaster] getName]} continue
      [$inst getGroup] removeInst $inst
      incr released
    }
    puts "resized cells released from their placement groups: $released"
    detailed_placement -max_displacement {1000 160}
    global_connect
    open_partition_tracks
    route_long_wires_high {
      global_route -end_incremental -allow_congestion -congestion_report_file $reports/7_1_groute_congestion_repair.rpt
    }
    close_partition_tracks
  }

  # The trunks' guides move to M6 and M7 after the last route.
  source $::env(COMMON_DIR)/trunk_guides.tcl
  move_trunk_guides M6 M7

  # REPORTS
  estimate_parasitics -global_routing -spef_file $out/7_1_groute.spef
  report_worst_slack -max > $reports/7_1_groute_slack.rpt
  report_tns -max >> $reports/7_1_groute_slack.rpt
  report_worst_slack -min >> $reports/7_1_groute_slack.rpt
  report_tns -min >> $reports/7_1_groute_slack.rpt
  report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
    -fields {capacitance slew fanout} -digits 1 > $reports/7_1_groute_paths.rpt
  report_checks -path_delay max -path_group core_clk -group_path_count 3 -format full_clock_expanded \
    -fields {capacitance slew fanout} -digits 1 > $reports/7_1_groute_core_clk.rpt
  report_checks -path_delay min -group_path_count 3 -format full_clock_expanded \
    -fields {capacitance slew fanout} -digits 1 > $reports/7_1_groute_hold.rpt
  tee -file $reports/7_1_groute_wire_length.rpt {report_wire_length -global_route -summary}

  write_db $out/7_1_groute.odb
} else {
  read_db $out/7_1_groute.odb

  # FILL
  # Every row is filled before routing, so that the router sees the fillers' rails. The placer
  # fills each gap with fillers of its neighbours' threshold flavour.
  set fillers {}
  foreach vt $flow_vts {
    lappend fillers [cell_name FILLER $vt] [cell_name FILLERxp5 $vt]
  }
  filler_placement -prefix FILLER_ $fillers
  global_connect
  check_placement -verbose -report_file_name $reports/7_2_route_check_placement.rpt

  # PARTITION SIDES
  # A via from M2 to the last M3 track beside a partition's west or east side puts its M2
  # enclosure 13 nm from the partition's M2 obstruction, and the router left two such spacing
  # violations that it could not mend in each of top-29's routes. The M3 tracks within 54 nm of
  # those sides are blocked, so every M2 to M3 via there stands clear of the partition.
  set block [ord::get_db_block]
  set m3 [[ord::get_db_tech] findLayer M3]
  set strip [expr {round(0.054 * [$block getDbUnitsPerMicron])}]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    odb::dbObstruction_create $block $m3 [expr {[$box xMin] - $strip}] [$box yMin] [$box xMin] [$box yMax]
    odb::dbObstruction_create $block $m3 [$box xMax] [$box yMin] [expr {[$box xMax] + $strip}] [$box yMax]
  }

  # DETAILED ROUTE
  # TOP_ROUTE_ITERATIONS, when set, ends the router after that many rounds with what violations
  # remain, for a route that is judged before it converges.
  set_routing_layers -signal M2-M7 -clock M2-M7
  set rounds {}
  if {[info exists ::env(TOP_ROUTE_ITERATIONS)] && $::env(TOP_ROUTE_ITERATIONS) ne ""} {
    set rounds [list -droute_end_iter $::env(TOP_ROUTE_ITERATIONS)]
  }
  detailed_route -via_in_pin_bottom_layer M5 -via_in_pin_top_layer M6 -output_drc $reports/7_2_route_drc.rpt \
    -drc_report_iter_step 5 -verbose 1 {*}$rounds

  write_db $out/7_2_route.odb
}
