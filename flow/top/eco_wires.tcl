source $::env(COMMON_DIR)/platform.tcl
source $::env(COMMON_DIR)/sdc.tcl
set_thread_count $::env(THREADS)
set out [file normalize $::env(OUT_DIR)]
set reports $out/reports
set input $::env(ECO_INPUT)
set output $::env(ECO_OUTPUT)

# WIRE ECO
# On top-30's route with its threshold swap (top-32), 1,020 pins read over the 80 ps slew limit at
# SS in the timing sign-off, on 834 nets, and the one setup miss (host_data[775] into lane 3,
# -20.9 ps) runs through one of them: a held repeater stage that takes 120.6 ps behind a 218.6 ps
# input slew. 710 of those nets join one driver to one load; their routed wire runs 81 to 137 um
# for the middle four fifths, and the worst run round congestion on the low layers (net969: 168 um,
# 162 um of it on M2 and M3), where the incremental global route after the route stage's repair
# had taken them. Each such net is split in two by a buffer half-way between its pins, and the
# halves are routed afresh; the other nets take the resizer's slew repair, and hold is repaired at
# both corners with a small margin. The tighter slew bar, TOP_WIRE_SLEW_PS, leaves room for the
# new route.
#
# The router does not route the changed nets alone among the wires that stay (the last hold
# round's note in flow/top.mk), so every signal wire comes off after the incremental global route,
# and the router starts again from the guides: each untouched net keeps the guides that its route
# followed, and the changed nets get new ones.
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
source $::env(COMMON_DIR)/trunk_guides.tcl
source $::env(TOP_DIR)/eco_state.tcl
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# PARASITICS
# The routed wires, extracted as in the threshold swap. Every wire comes off below, so the
# router's patches, which extraction drops, are not needed again.
rename_nets_off_cells $block
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out/${output}_before.spef
read_spef -corner slow $out/${output}_before.spef
read_spef -corner fast $out/${output}_before.spef
set ::clock_tree_built 1
read_sdc_checked $::env(TOP_SDC)
report_state $reports/${output}_before.rpt

remove_fillers
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
open_partition_tracks
global_route -start_incremental
close_partition_tracks

# SLEW NETS
# Pins over the tighter bar at SS, on signal nets; the clock nets keep their tree.
set_max_transition $::env(TOP_WIRE_SLEW_PS) [current_design]
sta::redirect_string_begin
report_check_types -max_slew -violators -max_count 1000000 -no_line_splits
set text [sta::redirect_string_end]
set slow_nets [dict create]
set over 0
foreach line [split $text "\n"] {
  if {![regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> name]} continue
  incr over
  set pin [get_pins -quiet $name]
  if {$pin eq ""} continue
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} continue
  set dbnet [sta::sta_to_db_net $net]
  if {$dbnet eq "NULL" || [$dbnet getSigType] ne "SIGNAL"} continue
  dict set slow_nets [$dbnet getName] $dbnet
}
puts "slew: $over pins over $::env(TOP_WIRE_SLEW_PS) ps at SS on [dict size $slow_nets] signal nets"

# SPLIT
# A net of one driver and one load, both cell pins, takes a BUFx12f in the fastest flavour, the
# planned repeaters' cell, at the middle of its two pins. A held net's halves and buffer are held
# too, so that no later repair adds to the planned chain.
set buffer_master [cell_name BUFx12f SLVT]
set split 0
set others {}
set refused {}
set held_buffers {}
dict for {name net} $slow_nets {
  set drivers {}
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { lappend drivers $iterm } elseif {[$iterm isInputSignal]} { lappend loads $iterm }
  }
  if {[llength [$net getBTerms]] || [llength $drivers] != 1 || [llength $loads] != 1} {
    lappend others $name
    continue
  }
  lassign [[lindex $drivers 0] getAvgXY] ok_d x_d y_d
  lassign [[lindex $loads 0] getAvgXY] ok_l x_l y_l
  if {!$ok_d || !$ok_l} {
    lappend others $name
    continue
  }
  # The resizer refuses a held net or a held cell at either end (RSZ-3017), so the hold is lifted
  # for the insertion.
  set driver_inst [[lindex $drivers 0] getInst]
  set load [lindex $loads 0]
  set load_inst [$load getInst]
  set held [list [$net isDoNotTouch] [$driver_inst isDoNotTouch] [$load_inst isDoNotTouch]]
  $net setDoNotTouch 0
  $driver_inst setDoNotTouch 0
  $load_inst setDoNotTouch 0
  set load_pin [get_pins [$load_inst getName]/[[$load getMTerm] getName]]
  set x [expr {($x_d + $x_l) / 2.0 / $dbu}]
  set y [expr {($y_d + $y_l) / 2.0 / $dbu}]
  set failed [catch {insert_buffer -buffer_cell $buffer_master -load_pins $load_pin -location [list $x $y] \
    -buffer_name eco_wire_buffer -net_name eco_wire_net} message]
  $net setDoNotTouch [lindex $held 0]
  $driver_inst setDoNotTouch [lindex $held 1]
  $load_inst setDoNotTouch [lindex $held 2]
  # The resizer numbers the names that it is given, so the new net and buffer are found from the
  # load.
  set half [$load getNet]
  if {$failed || $half eq "NULL" || $half eq $net} {
    puts "$name: not split: $message"
    lappend refused $name
    continue
  }
  set buffer ""
  foreach iterm [$half getITerms] {
    if {[$iterm isOutputSignal]} { set buffer [$iterm getInst] }
  }
  if {$buffer eq "" || [[$buffer getMaster] getName] ne $buffer_master} { error "$name: no new buffer on its load's net" }
  # The host_valid wires' spacing rule (long_wires.tcl) goes with both halves.
  if {[$net getNonDefaultRule] ne "NULL"} { $half setNonDefaultRule [$net getNonDefaultRule] }
  if {[lindex $held 0]} {
    $half setDoNotTouch 1
    $buffer setDoNotTouch 1
    lappend held_buffers $buffer
  }
  incr split
}
puts "nets split by a buffer: $split; left to the slew repair: [llength $others]; refused by insert_buffer: [llength $refused]"

# global_connect skips a held cell (ODB-0383), which would leave a held buffer's supply pins on
# no net, so the hold is lifted while it runs.
proc connect_supplies {} {
  global held_buffers
  foreach buffer $held_buffers { $buffer setDoNotTouch 0 }
  global_connect
  foreach buffer $held_buffers { $buffer setDoNotTouch 1 }
}

# REPAIR
# The other nets, then hold at both corners on the extracted wires, with the scan enables free as
# in the route stage.
repair_design -slew_margin 0 -cap_margin 10
set test_ports [get_ports {scan_en scan_mode}]
unset_case_analysis $test_ports
repair_timing -hold -hold_margin $::env(TOP_WIRE_HOLD_MARGIN_PS)
set_case_analysis 0 $test_ports
set_max_transition 80 [current_design]
report_state $reports/${output}_repaired.rpt

# LEGALISATION
# Only new and resized cells move; a resized register leaves its band's group (DPL-0017 in top-29's
# ECO).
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
puts "cells held in place: [llength $held]; resized cells released from their groups: $released"
detailed_placement -max_displacement {1000 160}
foreach inst $held {
  $inst setPlacementStatus PLACED
}
connect_supplies

set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} continue
  incr changed
}
puts "cells new, resized or moved: $changed"

# FILL
# Straight after legalisation, as in the ECO (DPL-0033 otherwise).
check_placement -verbose -report_file_name $reports/${output}_check_legal.rpt
set fillers {}
foreach vt $flow_vts {
  lappend fillers [cell_name FILLER $vt] [cell_name FILLERxp5 $vt]
}
filler_placement -prefix FILLER_${output}_ $fillers
connect_supplies
check_placement -verbose -report_file_name $reports/${output}_check_placement.rpt
set unpowered 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr unpowered
      break
    }
  }
}
if {$unpowered} { error "$unpowered cells have a supply pin on no net" }

# GLOBAL ROUTE
# The incremental session routes the nets whose pins changed; the trunks' guides move to M6 and M7
# again, as after every global route of the top.
open_partition_tracks
global_route -end_incremental -allow_congestion -congestion_report_file $reports/${output}_congestion.rpt
close_partition_tracks
move_trunk_guides M6 M7

# WIRES
set cleared 0
set unguided {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr cleared
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [llength [$net getGuides]] == 0} {
    lappend unguided [$net getName]
  }
}
puts "wires taken off $cleared nets; nets of two or more pins without guides: [llength $unguided]"
if {[llength $unguided]} {
  puts "without guides: [lrange $unguided 0 19]"
}

write_db $out/${output}_groute.odb
