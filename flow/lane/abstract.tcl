source $::env(COMMON_DIR)/platform.tcl
source $::env(COMMON_DIR)/sdc.tcl
set_thread_count $::env(THREADS)
set out $::env(OUT_DIR)
set design $::env(DESIGN)
set corner $::env(CORNER)

source $::env(COMMON_DIR)/libraries.tcl
read_db $out/6_final.odb
read_spef $out/6_final.spef

# TIMING VIEW
# The routed partition with its extracted parasitics and propagated clock. The SDC's switches
# leave out the port drivers, which the top counts itself (write_timing_model
# would add the driver into every arc), and the case analysis, so that one view serves both modes.
set ::no_driving_cell 1
set ::no_case_analysis 1
set ::clock_tree_built 1
read_sdc_checked $::env(LANE_SDC)

write_timing_model -library_name ${design}_$corner -cell_name $design $out/${design}_$corner.lib.tmp
file rename -force $out/${design}_$corner.lib.tmp $out/${design}_$corner.lib
