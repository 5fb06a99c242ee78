source $::env(COMMON_DIR)/platform.tcl
set_thread_count $::env(THREADS)
set out [file normalize $::env(OUT_DIR)]
set reports $out/reports
set output $::env(ECO_OUTPUT)

read_db $out/${output}_groute.odb

# DETAILED ROUTE
# As in the routing stage, on the ECO's fresh global route and its fillers.
set_routing_layers -signal M2-M7 -clock M2-M7
set rounds {}
if {[info exists ::env(TOP_ROUTE_ITERATIONS)] && $::env(TOP_ROUTE_ITERATIONS) ne ""} {
  set rounds [list -droute_end_iter $::env(TOP_ROUTE_ITERATIONS)]
}
detailed_route -via_in_pin_bottom_layer M5 -via_in_pin_top_layer M6 -output_drc $reports/${output}_drc.rpt \
  -drc_report_iter_step 5 -verbose 1 {*}$rounds

write_db $out/$output.odb
