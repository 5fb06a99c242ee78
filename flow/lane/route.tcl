source $::env(COMMON_DIR)/platform.tcl
set_thread_count $::env(THREADS)
set out $::env(OUT_DIR)
set reports $out/reports

read_db $out/6_1_groute.odb
set block [ord::get_db_block]

# FILL
# Every row is filled before routing, so that the router sees the fillers' rails.
# The placer fills each gap with fillers of its neighbours' threshold flavour.
set fillers {}
foreach vt $flow_vts {
  lappend fillers [cell_name FILLER $vt] [cell_name FILLERxp5 $vt]
}
filler_placement -prefix FILLER_ $fillers
global_connect
check_placement -verbose -report_file_name $reports/6_route_check_placement.rpt

# DETAILED ROUTE
# Signals stay between M2 and M6, on the guides of the global route, with M1 for pin access.
# The clock trunks follow their M5 and M6 guides; with the clock layers held to M5 and M6 here as
# well, the router found no way from the clock pin down to the port buffer (DRT-0255).
set_routing_layers -signal M2-M6 -clock M2-M6
detailed_route -output_drc $reports/6_route_drc.rpt -drc_report_iter_step 5 -verbose 1

# ANTENNAS
# The kit's technology LEF states no antenna rule; the check runs to show that nothing is found.
check_antennas -report_file $reports/6_route_antennas.rpt

write_db $out/6_route.odb
