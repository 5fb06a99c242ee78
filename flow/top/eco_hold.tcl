source $::env(COMMON_DIR)/platform.tcl
source $::env(COMMON_DIR)/sdc.tcl
set_thread_count $::env(THREADS)
set out [file normalize $::env(OUT_DIR)]
set reports $out/reports
set input $::env(ECO_INPUT)
set output $::env(ECO_OUTPUT)

# LAST HOLD ROUND
# The ECO repairs hold on the placement estimate with a 20 ps margin, since its new cells have no
# wires yet; once routed, hold still read -11.4 ps at FF in top-22 (27 endpoints) and -29.6 ps in
# top-23. This round repairs hold once more on the routed database's extracted wires, where the
# only estimate left is that of its own buffers' short nets, and routes only the nets that it
# touched: the other wires stay as the ECO's router left them.
read_db $out/$input.odb
set corners {slow fast}
source $::env(COMMON_DIR)/libraries.tcl
read_liberty -corner slow $::env(LANE_LIB_SLOW)
read_liberty -corner fast $::env(LANE_LIB_FAST)
source $::env(COMMON_DIR)/rc.tcl
source $::env(TOP_DIR)/layer_rc.tcl
set_wire_rc -signal -layers {M4 M5}
set_dont_use $dont_use
source $::env(TOP_DIR)/partition_tracks.tcl
source $::env(TOP_DIR)/eco_state.tcl
set block [ord::get_db_block]

# Nets named as cells get a suffix before extraction, as in the ECO (STA-1652).
rename_nets_off_cells $block

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out/${output}_before.spef
read_spef -corner slow $out/${output}_before.spef
read_spef -corner fast $out/${output}_before.spef
set ::clock_tree_built 1
read_sdc_checked $::env(TOP_SDC)
report_state $reports/${output}_before.rpt

# REPAIR
# Fillers leave, so that the hold buffers find sites; the global router's incremental session
# starts before the netlist changes, with the partitions' tracks open as in every global route of
# the top; they close again for legalisation and the placement checks, which would take a
# partition typed as a core cell for one out of its rows (DPL-0004). The scan enables are free, as in the ECO, so that the shift paths are repaired too.
remove_fillers
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
open_partition_tracks
global_route -start_incremental
close_partition_tracks

set test_ports [get_ports {scan_en scan_mode}]
unset_case_analysis $test_ports
repair_timing -hold -hold_margin $::env(TOP_HOLD_ECO_MARGIN_PS)
set_case_analysis 0 $test_ports
report_state $reports/${output}_repaired.rpt

# Only the new cells move in legalisation.
set held {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name]
      && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
set released 0
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "PLACED" || [$inst getGroup] eq "NULL"} continue
  [$inst getGroup] removeInst $inst
  incr released
}
puts "resized cells released from their placement groups: $released"
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
global_connect

# Every cell that is new, resized or moved, and the nets on its pins.
set changed {}
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} continue
  lappend changed $name
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    dict set touched [$net getName] $net
  }
}
puts "cells new, resized or moved: [llength $changed]; nets on their pins: [dict size $touched]"

# FILL
# Straight after legalisation, as in the ECO (DPL-0033 otherwise).
check_placement -verbose -report_file_name $reports/${output}_check_legal.rpt
set fillers {}
foreach vt $flow_vts {
  lappend fillers [cell_name FILLER $vt] [cell_name FILLERxp5 $vt]
}
filler_placement -prefix FILLER_${output}_ $fillers
global_connect
check_placement -verbose -report_file_name $reports/${output}_check_placement.rpt

# WIRES
# The touched nets lose their wires and get new guides from the incremental route; the router
# then routes them among the wires that stay.
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
open_partition_tracks
global_route -end_incremental -allow_congestion -congestion_report_file $reports/${output}_congestion.rpt
close_partition_tracks

# The database keeps the ECO's guides of every net, and the router routes every net that has
# guides: with them in place it took up the whole die again, 4.6 million violations at 40% of its
# 0th round (top-25's hold round, build t13). Only the touched nets keep their guides; with that,
# the router still counted 3.5 million violations at 30% of its 0th round on the same database, so
# this stage's routing step does not yet route the touched nets alone.
set unguided 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $touched [$net getName]]} continue
  if {[llength [$net getGuides]]} {
    $net clearGuides
    incr unguided
  }
}
puts "guides cleared on $unguided untouched nets; [dict size $touched] nets keep theirs"

write_db $out/${output}_groute.odb
