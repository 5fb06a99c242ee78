source $::env(COMMON_DIR)/platform.tcl
source $::env(COMMON_DIR)/sdc.tcl
set_thread_count $::env(THREADS)
set out [file normalize $::env(OUT_DIR)]
set reports $out/reports
set input $::env(ECO_INPUT)
set output $::env(ECO_OUTPUT)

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

# NAMES
# Nets named as cells get a suffix, as in the final stage (STA-1652 otherwise).
rename_nets_off_cells $block

# PARASITICS
# The routed wires, extracted with the kit's one set of rules and read back for each corner, as
# sign-off reads them. The constraints come after them, since the port budgets count from the mean
# clock arrival that they give.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out/${output}_before.spef
read_spef -corner slow $out/${output}_before.spef
read_spef -corner fast $out/${output}_before.spef
set ::clock_tree_built 1
read_sdc_checked $::env(TOP_SDC)

report_state $reports/${output}_before.rpt

# REPAIR
# Fillers leave first, so that new and resized cells find room, and the scan enables are freed as
# in the tree's stage so that hold repair sees the shift paths. Slew first: 6,848 pins read over
# the 80 ps limit at SS on the route without repair (run top-19). Then setup at SS and hold at both
# corners, every pass on the extracted wires. A round on the placement estimate after the first
# pass, which sized the new nets' drivers for a wire, sent 8,726 endpoints to hold repair where 45
# had missed on the routed wires, and its buffers cost 33 ps of routed setup (run top-28).
remove_fillers

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# CLOCK SLEW
# On the extracted wires the tree's nets read up to 100.8 ps at SS where their placement estimate
# had read under the tree stage's 35 ps, on the ring clock's upper nets behind BUFx12 drivers (run
# top-19). A driver whose net reads over 40 ps at any load takes the next size up; a BUFx24 net
# that still reads over it is split in two.
set clock_vt SLVT
set driver_sizes [list [lmap size {BUFx4 BUFx8 BUFx12 BUFx16f BUFx24} { cell_name $size $clock_vt }] \
  [lmap size {ICGx1 ICGx2 ICGx3 ICGx4 ICGx5} { cell_name $size LVT }]]
set split_master [cell_name BUFx24 $clock_vt]
proc clock_net_slew {net} {
  set driver ""
  set loads {}
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      continue
    }
    lappend loads $iterm
    set pin [get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    if {$pin eq ""} continue
    set worst [expr {max($worst, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  }
  list $driver $loads $worst
}
set upsized 0
set splits 0
set unfixed {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  lassign [clock_net_slew $net] driver loads worst
  if {$driver eq "" || $worst <= 40} continue
  set master [[$driver getMaster] getName]
  set sized 0
  foreach sizes $driver_sizes {
    set index [lsearch -exact $sizes $master]
    if {$index >= 0 && $index < [llength $sizes] - 1} {
      $driver swapMaster [$db findMaster [lindex $sizes [expr {$index + 1}]]]
      if {[$driver getPlacementStatus] eq "FIRM"} {
        # a branch buffer fixed on its site moves in legalisation once it is wider
        $driver setPlacementStatus PLACED
        lappend unfixed $driver
      }
      incr upsized
      set sized 1
      puts [format "clock net %s: %.1f ps, %s sized up" [$net getName] $worst [$driver getName]]
    }
  }
  # Trunk nets stay whole: split, the core clock's trunk net put a level ahead of both the
  # partitions and the registers, and the core clock's insertion rose from 482.4 to 547.4 ps at
  # SS (run top-21).
  if {$sized || $master ne $split_master || [llength $loads] < 2
      || [regexp {^partition_clock|_trunk_buffer|_port_buffer} [$driver getName]]} continue
  # The net is split across the longer side of its loads' spread, each half behind a BUFx24 at
  # the half's centre, which the driver then drives. A twin on the driver's input net, as before,
  # lengthened that net instead: the ECO's twins left their parents' nets at up to 135.7 ps at SS
  # (own check, run top-20).
  set xs [lmap iterm $loads { lindex [$iterm getAvgXY] 1 }]
  set ys [lmap iterm $loads { lindex [$iterm getAvgXY] 2 }]
  set spread_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set spread_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$spread_x >= $spread_y ? 1 : 2}]
  set values [expr {$axis == 1 ? $xs : $ys}]
  set middle [expr {([tcl::mathfunc::min {*}$values] + [tcl::mathfunc::max {*}$values]) / 2}]
  set halves [dict create low {} high {}]
  foreach iterm $loads {
    dict lappend halves [expr {[lindex [$iterm getAvgXY] $axis] < $middle ? "low" : "high"}] $iterm
  }
  if {[llength [dict get $halves low]] == 0 || [llength [dict get $halves high]] == 0} continue
  dict for {side iterms} $halves {
    set buffer [odb::dbInst_create $block [$driver getMaster] eco_clock_split_${splits}_$side]
    set half_net [odb::dbNet_create $block eco_clock_split_net_${splits}_$side]
    $half_net setSigType CLOCK
    [$buffer findITerm Y] connect $half_net
    set sum_x 0
    set sum_y 0
    foreach iterm $iterms {
      lassign [$iterm getAvgXY] - load_x load_y
      incr sum_x $load_x
      incr sum_y $load_y
      $iterm disconnect
      $iterm connect $half_net
    }
    [$buffer findITerm A] connect $net
    $buffer setLocation [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]
    $buffer setPlacementStatus PLACED
  }
  puts [format "clock net %s: %.1f ps, split into %d and %d loads" [$net getName] $worst \
    [llength [dict get $halves low]] [llength [dict get $halves high]]]
  incr splits
}
global_connect
puts "clock drivers sized up on extracted wires: $upsized, nets split: $splits"

set test_ports [get_ports {scan_en scan_mode}]
unset_case_analysis $test_ports

# The planned repeaters and their wires stay held through every pass. Freed for the passes on the
# extracted wires, the chains took 2,723 more wire buffers, most of them BUFx2 and BUFx3, between
# their BUFx12f stages, and the routed result read -258.1 ps at SS on lane 0's optical wires where
# it had read -96.2 ps before the ECO (run top-23); at 75 um the stages are short enough as planned.
repair_design -slew_margin 20 -cap_margin 10
repair_timing -setup -setup_margin 5 -repair_tns 100 -skip_buffer_removal
# The routed hold of top-28 missed by 9.5 ps at worst, so the margin is set just below that miss.
repair_timing -hold -hold_margin $::env(TOP_ECO_HOLD_MARGIN_PS)
set_case_analysis 0 $test_ports
report_state $reports/${output}_repaired.rpt

# Only new and resized cells move in legalisation.
set held {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name]
      && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
puts "cells held in place: [llength $held] of [llength [$block getInsts]]"

# A resized register of a destination band leaves its band's group, so that it may settle just
# outside a band that the new hold buffers have filled: legalisation stopped on a resized
# register of lane 5's band (DPL-0017, run top-29).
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
foreach inst $unfixed {
  $inst setPlacementStatus FIRM
}
global_connect

# FILL
# Fillers go in straight after legalisation, before the wires come off. Placed after the fresh
# global route, 475 of them overlapped cells of lane 3's destination band by one site (DPL-0033),
# where the same placement took its fillers and passed both placement checks when nothing came
# between (run top-23).
check_placement -verbose -report_file_name $reports/${output}_check_legal.rpt
set fillers {}
foreach vt $flow_vts {
  lappend fillers [cell_name FILLER $vt] [cell_name FILLERxp5 $vt]
}
filler_placement -prefix FILLER_${output}_ $fillers
global_connect
check_placement -verbose -report_file_name $reports/${output}_check_placement.rpt

# WIRES
# Every signal wire comes off, and the router starts again from a fresh global route. With the
# wires of the untouched nets kept and every net given new guides, the router's first round took
# up all 844,000 wires again and counted 3.5 million violations at 70% (run top-20).
set cleared 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
  odb::dbWire_destroy [$net getWire]
  incr cleared
}
puts "wires taken off $cleared nets"

# GLOBAL ROUTE
# Afresh, with the routing stage's settings: the incremental router had not finished the 22,803
# nets that the repair touched after 31 minutes (run top-19's database).
source $::env(TOP_DIR)/long_wires.tcl
space_host_valid_wires $block
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.25
set_global_routing_layer_adjustment M4-M7 0.1
open_partition_tracks
route_long_wires_high {
  global_route -congestion_iterations $::env(TOP_GROUTE_ITERATIONS) -allow_congestion -verbose -resistance_aware \
    -congestion_report_file $reports/${output}_congestion.rpt
}
close_partition_tracks
move_trunk_guides M6 M7

write_db $out/${output}_groute.odb
