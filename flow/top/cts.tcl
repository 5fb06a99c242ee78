source $::env(COMMON_DIR)/platform.tcl
source $::env(COMMON_DIR)/sdc.tcl
set_thread_count $::env(THREADS)
set out $::env(OUT_DIR)
set reports $out/reports

read_db $out/4_place.odb
set corners {slow fast}
source $::env(COMMON_DIR)/libraries.tcl
if {$::env(LANE_LIB_SLOW) ne ""} {
  read_liberty -corner slow $::env(LANE_LIB_SLOW)
  read_liberty -corner fast $::env(LANE_LIB_FAST)
}
read_sdc_checked $::env(TOP_SDC)
source $::env(COMMON_DIR)/rc.tcl
source $::env(TOP_DIR)/layer_rc.tcl
set_wire_rc -signal -layers {M4 M5}
source $::env(TOP_DIR)/partition_budgets.tcl
source $::env(TOP_DIR)/partition_clock.tcl
set_dont_use $dont_use
set_routing_layers -signal M2-M7 -clock M6-M7
set block [ord::get_db_block]
set db [ord::get_db]

# PARTITION CLOCK PINS
# The tree builder puts hardened blocks on a macro tree of their own and balances it coarsely
# against the registers. The partitions' clock pins leave the net here and get a branch of their
# own after the register trees are built.
set core_port [$block findBTerm core_clk]
set lane_pins {}
foreach iterm [[$core_port getNet] getITerms] {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    lappend lane_pins $iterm
    $iterm disconnect
  }
}
if {[llength $lane_pins] != 8} {
  error "core_clk reaches [llength $lane_pins] partition clock pins, not 8"
}

# CLOCK TREES
# Both clocks, of SLVT buffers to keep the insertion delay short: the port budgets count from the
# mean late arrival and a register captures on its early arrival, so the derates take 15% of the
# insertion from every port path.
set clock_vt SLVT
set clock_buffers [lmap size {4 8 12} { cell_name BUFx$size $clock_vt }]
clock_tree_synthesis -buf_list $clock_buffers -root_buf [lindex $clock_buffers end] \
  -sink_clustering_enable -apply_ndr none -repair_clock_nets -dont_use_dummy_load

# PORT BUFFERS
# Each clock port drives one buffer at its pin, within the 50 ps clock transition from the
# driving cell of the SDC.
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set roots [dict create]
foreach name {core_clk ring_clk} {
  set port [$block findBTerm $name]
  set box [[lindex [$port getBPins] 0] getBBox]
  insert_buffer -buffer_cell [cell_name BUFx12 $clock_vt] -net [get_nets [[$port getNet] getName]] \
    -location [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [expr {[$core yMax] - $row_height}]]] \
    -buffer_name ${name}_port_buffer -net_name ${name}_root
  set buffer [[lindex [[$port getNet] getITerms] 0] getInst]
  dict set roots $name [[$buffer findITerm Y] getNet]
}

# TRUNK BUFFERS
# From a north pin to the spine the trunk runs 130 um, beyond the 50 ps clock transition in one
# span (116 ps in run top-cts-01): a second buffer at the spine's north edge splits it.
set spine_top [tcl::mathfunc::max {*}[lmap iterm $lane_pins { lindex [$iterm getAvgXY] 2 }]]
set trunks [dict create]
dict for {name root} $roots {
  set box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
  insert_buffer -buffer_cell [cell_name BUFx24 $clock_vt] -net [get_nets [$root getName]] \
    -location [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [expr {$spine_top - 2 * $row_height}]]] \
    -buffer_name ${name}_trunk_buffer -net_name ${name}_trunk
  set port_buffer [[lindex [[[$block findBTerm $name] getNet] getITerms] 0] getInst]
  set trunk_buffer [[lindex [[[$port_buffer findITerm Y] getNet] getITerms] 0] getInst]
  if {$trunk_buffer eq $port_buffer} {
    set trunk_buffer [[lindex [[[$port_buffer findITerm Y] getNet] getITerms] 1] getInst]
  }
  dict set trunks $name [[$trunk_buffer findITerm Y] getNet]
}
set core_root [dict get $trunks core_clk]
puts "core_clk trunk [$core_root getName] drives [llength [$core_root getITerms]] pins"

# PARTITION BRANCH
# A balanced tree from the trunk buffer to the eight clock pins, as short as the slew limit allows,
# since whatever it takes beyond the lead is added to the register tree: from the centre of the
# spine out along it to the middle of each half, then to each column, where one buffer for each row
# drives its partition's pin. On the 151 um spine one buffer for both pins left the south pins
# 31 ps ahead of the north ones with 56 ps of slew (run top-19). The net into a partition's pin is
# a trunk of both levels and keeps to M6, so a pin buffer stands in the spine's outer row beside
# the pin, fed from its column buffer at the spine's middle: driven from the middle, 75 um of each
# of those nets ran on M3, M5 and M7 (run top-19). The buffers are fixed on their sites, and the cells
# under them are legalised around them: left movable, the centre buffer was pushed 12.5 um west
# out of the crowded crossbar block, and the east arm grew to 75 ps of slew (run top-cts-01).
set branch_buffers {}
proc branch_buffer {name size x y input} {
  global block db clock_vt branch_buffers
  set master [$db findMaster [cell_name $size $clock_vt]]
  set buffer [odb::dbInst_create $block $master $name]
  set output [odb::dbNet_create $block ${name}_clock]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $output
  set placed 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {$y < [$box yMin] || $y >= [$box yMax] || $x < [$box xMin] || $x >= [$box xMax]} continue
    set site [[$row getSite] getWidth]
    set left [expr {[$box xMin] + ($x - [$master getWidth] / 2 - [$box xMin]) / $site * $site}]
    # Well taps in the row stay where they are; the buffer steps east past one.
    set fixed {}
    foreach inst [$block getInsts] {
      set other [$inst getBBox]
      if {[$inst getPlacementStatus] in {FIRM LOCKED COVER} && [$other yMin] == [$box yMin]
          && [$other xMax] > $left - 10 * $site && [$other xMin] < $left + [$master getWidth] + 10 * $site} {
        lappend fixed [list [$other xMin] [$other xMax]]
      }
    }
    foreach span [lsort -integer -index 0 $fixed] {
      if {[lindex $span 1] > $left && [lindex $span 0] < $left + [$master getWidth]} {
        set left [lindex $span 1]
      }
    }
    $buffer setOrient [$row getOrient]
    $buffer setLocation $left [$box yMin]
    set placed 1
  }
  if {!$placed} {
    error "no row under $name at [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] um"
  }
  $buffer setPlacementStatus FIRM
  lappend branch_buffers $buffer
  return $output
}

set columns [dict create]
foreach iterm $lane_pins {
  lassign [$iterm getAvgXY] - x y
  dict lappend columns $x $iterm
}
set ys [lmap iterm $lane_pins { lindex [$iterm getAvgXY] 2 }]
set spine_y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
set spine_y [expr {$spine_y / $row_height * $row_height}]
set column_xs [lsort -integer [dict keys $columns]]
set half_xs [list [expr {([lindex $column_xs 0] + [lindex $column_xs 1]) / 2}] \
  [expr {([lindex $column_xs 2] + [lindex $column_xs 3]) / 2}]]
set centre_x [expr {([lindex $half_xs 0] + [lindex $half_xs 1]) / 2}]

# Each arm from the centre to a half runs about 100 um. Driven in one span from the centre, the
# west arm read 113.6 ps of slew routed (run top-18): a repeater halfway splits it.
set centre [branch_buffer partition_clock_centre BUFx24 $centre_x $spine_y $core_root]
foreach half {west east} half_x $half_xs half_columns [list [lrange $column_xs 0 1] [lrange $column_xs 2 3]] {
  set arm [branch_buffer partition_clock_${half}_arm BUFx16f [expr {($centre_x + $half_x) / 2}] $spine_y $centre]
  set half_net [branch_buffer partition_clock_$half BUFx16f $half_x $spine_y $arm]
  foreach column_x $half_columns {
    set column [lsearch $column_xs $column_x]
    foreach iterm [dict get $columns $column_x] {
      lassign [$iterm getAvgXY] - - pin_y
      set side [expr {$pin_y > $spine_y ? "north" : "south"}]
      set offset [expr {$side eq "north" ? -1500 : 1500}]
      set column_net [branch_buffer partition_clock_column_${column}_$side BUFx16f [expr {$column_x + $offset}] $spine_y $half_net]
      set pin_row_y [expr {$side eq "north" ? $pin_y - 3 * $row_height : $pin_y + 3 * $row_height}]
      $iterm connect [branch_buffer partition_clock_pin_${column}_$side BUFx12 $column_x $pin_row_y $column_net]
    }
  }
}
global_connect

# CONSTRAINTS AFTER THE TREE
set ::clock_tree_built 1
read_sdc_checked $::env(TOP_SDC)
reference_partition_budgets

# BRANCH DELAY
# The partition pins must lead the mean register arrival of the top by the partition's insertion
# delay, late at SS. Whichever of the branch and the register tree arrives early gets buffers at its
# root, one at a time, until the two meet within half a buffer's delay.
set lane_latency $::env(TOP_PARTITION_INSERTION_SLOW)

proc mean_late {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
  }
  expr {$total / [llength $pins]}
}
set core_registers {}
foreach pin [all_registers -clock_pins] {
  if {[get_property [get_cells -of_objects $pin] ref_name] eq "ifm_lane"} continue
  if {[lsearch -exact [get_full_name [get_property $pin clocks]] core_clk] >= 0} {
    lappend core_registers $pin
  }
}
set lane_clock_pins [get_pins -of_objects [get_cells -filter "ref_name == ifm_lane" *] -filter "name == core_clk"]

# A delay buffer stands beside the loads that it delays: at the port it would drive the trunk.
proc beside {pins} {
  set xs {}
  set ys {}
  foreach pin $pins {
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] - x y
    lappend xs $x
    lappend ys $y
  }
  list [ord::dbu_to_microns [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]] \
    [ord::dbu_to_microns [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}

set delay_master [cell_name BUFx4 $clock_vt]
set last_gap ""
for {set pads 0} {$pads < 20} {incr pads} {
  estimate_parasitics -placement
  set registers [mean_late $core_registers]
  set lanes [mean_late $lane_clock_pins]
  set gap [expr {$registers - $lane_latency - $lanes}]
  puts [format "partition branch: pins at %.1f ps, registers at %.1f ps, gap %.1f ps" $lanes $registers $gap]
  # A step that overshoots by more than the gap it closed is taken back.
  if {$last_gap ne "" && $gap * $last_gap < 0 && abs($gap) > abs($last_gap)} {
    set pad [$block findInst $last_pad]
    set input_net [[$pad findITerm A] getNet]
    set output_net [[$pad findITerm Y] getNet]
    foreach iterm [$output_net getITerms] {
      if {[$iterm getInst] eq $pad} continue
      $iterm disconnect
      $iterm connect $input_net
    }
    odb::dbInst_destroy $pad
    odb::dbNet_destroy $output_net
    puts [format "partition branch: %s taken back, gap %.1f ps" $last_pad $last_gap]
    break
  }
  if {abs($gap) < 5 || ($last_gap ne "" && $gap * $last_gap < 0)} break
  set branch_head {}
  set register_roots {}
  foreach iterm [$core_root getITerms] {
    if {![$iterm isInputSignal]} continue
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    if {[string match partition_clock* [[$iterm getInst] getName]]} {
      lappend branch_head $pin
    } else {
      lappend register_roots $pin
    }
  }
  set pad_name [expr {$gap > 0 ? "partition_clock_delay" : "register_clock_delay"}]
  set pad_loads [expr {$gap > 0 ? $branch_head : $register_roots}]
  set last_pad [get_full_name [insert_buffer -buffer_cell $delay_master -net [get_nets [$core_root getName]] \
    -load_pins $pad_loads -location [beside $pad_loads] -buffer_name $pad_name -net_name $pad_name]]
  set last_gap $gap
}

# CLOCK SLEW
# A register far from its leaf cluster, such as a reset synchronizer beside its pin at the north
# edge, gets a buffer of its own halfway along the wire.
estimate_parasitics -placement
set far 0
foreach pin [all_registers -clock_pins] {
  if {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall]) <= 45} continue
  set net [get_nets -of_objects $pin]
  set driver [get_pins -of_objects $net -filter "direction == output"]
  lassign [beside [list $pin]] x0 y0
  lassign [beside [list $driver]] x1 y1
  insert_buffer -buffer_cell [cell_name BUFx4 $clock_vt] -net $net -load_pins $pin \
    -location [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]] -buffer_name clock_sink_buffer -net_name clock_sink
  incr far
}
puts "registers given a clock buffer of their own: $far"

# Every net of the trees is a clock net, the delay buffers' too.
set tree_nets {}
foreach name {core_clk ring_clk} {
  set tree [list [[$block findBTerm $name] getNet]]
  for {set i 0} {$i < [llength $tree]} {incr i} {
    set net [lindex $tree $i]
    $net setSigType CLOCK
    foreach iterm [$net getITerms] {
      set master [[[$iterm getInst] getMaster] getName]
      if {![$iterm isInputSignal] || ![regexp {^(BUF|ICG)} $master]} continue
      set next [[[$iterm getInst] findITerm [expr {[string match ICG* $master] ? "GCLK" : "Y"}]] getNet]
      if {$next ne "NULL"} { lappend tree $next }
    }
  }
  set tree_nets [concat $tree_nets $tree]
}

# The tree builder's nets above the leaves and the clock gates' nets read up to 20 ps more slew
# routed than on the placement estimate (partition, run lane-03). A driver whose net reads over
# 35 ps at any load takes the next size up, twice at most; the branch buffers stay as placed.
set driver_sizes [list [lmap size {BUFx4 BUFx8 BUFx12 BUFx16f BUFx24} { cell_name $size $clock_vt }] \
  [lmap size {ICGx1 ICGx2 ICGx3 ICGx4 ICGx5} { cell_name $size LVT }]]
set upsized 0
for {set round 0} {$round < 2} {incr round} {
  estimate_parasitics -placement
  foreach net $tree_nets {
    set driver ""
    set worst 0.0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
        continue
      }
      set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      set worst [expr {max($worst, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    }
    if {$driver eq "" || $worst <= 35 || [lsearch -exact $branch_buffers $driver] >= 0} continue
    foreach sizes $driver_sizes {
      set index [lsearch -exact $sizes [[$driver getMaster] getName]]
      if {$index >= 0 && $index < [llength $sizes] - 1} {
        $driver swapMaster [$db findMaster [lindex $sizes [expr {$index + 1}]]]
        incr upsized
      }
    }
  }
}
puts "clock drivers sized up for slew: $upsized"

# A BUFx24 whose net still reads over 35 ps gets a twin on the same input net, which takes the
# farther half of its loads. The gated clock of the configuration snapshot, one BUFx24 for 12
# leaves over 50 by 28 um, read 91.4 ps after the tree (run top-18). A twin adds an input and its
# wire to the net above, which is then sized again, and twinned in the next pass if it is a
# BUFx24 already: after a single pass the nets above the twins read up to 102.3 ps (run top-19).
set twin_master [cell_name BUFx24 $clock_vt]
set twins 0
for {set pass 0} {$pass < 3} {incr pass} {
  set twins_before $twins
  estimate_parasitics -placement
  foreach net $tree_nets {
    set driver ""
    set loads {}
    set worst 0.0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
        continue
      }
      lappend loads $iterm
      set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      set worst [expr {max($worst, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    }
    # Only buffers of the tree below another tree buffer or a clock gate are twinned. A twin on a
    # trunk net hangs at the end of the trunk's long wire: there it read 115.7 and 128.5 ps
    # (run top-19).
    if {$driver eq "" || $worst <= 35 || [[$driver getMaster] getName] ne $twin_master
        || ![regexp {^(clkbuf|clock_twin_)} [$driver getName]] || [llength $loads] < 2} continue
    set parent ""
    foreach iterm [[[$driver findITerm A] getNet] getITerms] {
      if {[$iterm isOutputSignal]} { set parent [$iterm getInst] }
    }
    if {$parent eq "" || !([regexp {^(clkbuf|clock_twin_)} [$parent getName]]
        || [string match ICG* [[$parent getMaster] getName]])} continue
    lassign [$driver getLocation] x y
    set by_distance [lsort -real -index 0 [lmap iterm $loads {
      lassign [$iterm getAvgXY] - load_x load_y
      list [expr {abs($load_x - $x) + abs($load_y - $y)}] $iterm
    }]]
    set far [lmap entry [lrange $by_distance [expr {[llength $loads] / 2}] end] { lindex $entry 1 }]
    set twin [odb::dbInst_create $block [$driver getMaster] clock_twin_$twins]
    set twin_net [odb::dbNet_create $block clock_twin_net_$twins]
    $twin_net setSigType CLOCK
    [$twin findITerm A] connect [[$driver findITerm A] getNet]
    [$twin findITerm Y] connect $twin_net
    set sum_x 0
    set sum_y 0
    foreach iterm $far {
      lassign [$iterm getAvgXY] - load_x load_y
      incr sum_x $load_x
      incr sum_y $load_y
      $iterm disconnect
      $iterm connect $twin_net
    }
    $twin setLocation [expr {$sum_x / [llength $far]}] [expr {$sum_y / [llength $far]}]
    $twin setPlacementStatus PLACED
    lappend tree_nets $twin_net
    puts [format "clock net %s: %.1f ps, twin %s takes %d of %d loads" [$net getName] $worst [$twin getName] [llength $far] [llength $loads]]
    incr twins
  }
  global_connect
  if {$twins == $twins_before} break

  estimate_parasitics -placement
  foreach net $tree_nets {
    set driver ""
    set worst 0.0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
        continue
      }
      set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      set worst [expr {max($worst, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    }
    if {$driver eq "" || $worst <= 35 || [lsearch -exact $branch_buffers $driver] >= 0} continue
    foreach sizes $driver_sizes {
      set index [lsearch -exact $sizes [[$driver getMaster] getName]]
      if {$index >= 0 && $index < [llength $sizes] - 1} {
        $driver swapMaster [$db findMaster [lindex $sizes [expr {$index + 1}]]]
        incr upsized
      }
    }
  }
}
puts "clock twins: $twins; clock drivers sized up for slew, with the twins: $upsized"

write_db $out/6_1_tree.odb

# REPAIR
# Mission mode holds the scan enables at 0, which would leave the shift paths out of hold repair:
# they are repaired with the case analysis lifted. Setup at SS, then hold at SS and FF together.
# Setup repair takes out repeaters without looking at slew (205 long wires over 80 ps in run
# top-cts-01), so the electrical repair runs again, and setup once more without taking any out.
# Placement holds the planned wires' cells dont_touch, their port and turn buffers too. A
# dont_touch load stops repair_design outright when it would buffer the net into it (RSZ-3006 on a
# turn buffer's input from its partition pin, run top-22's first tree stage), so the port and turn
# buffers are free from here on; the nets between the chain's cells stay dont_touch.
set freed 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {^(pin_buffer|turn_buffer)\d+$} [$inst getName]] && [$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
    incr freed
  }
}
puts "planned wires' port and turn buffers freed from dont_touch: $freed"
set test_ports [get_ports {scan_en scan_mode}]
unset_case_analysis $test_ports
estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin $::env(TOP_SETUP_MARGIN_PS) -repair_tns 100
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin $::env(TOP_SETUP_MARGIN_PS) -repair_tns 100 -skip_buffer_removal
repair_timing -hold -hold_margin 10
set_case_analysis 0 $test_ports

# DETAILED PLACEMENT
# With the placement stage's reach: repair puts repeaters over the partitions, up to 136 rows from
# the nearest row, and 20 of them found no site within the default reach (DPL-0036, run top-13).
detailed_placement -max_displacement {1000 160}
optimize_mirroring
check_placement -verbose -report_file_name $reports/6_cts_check_placement.rpt
# global_connect passes over dont_touch cells: the chains' repeaters are freed for it alone, or
# their supply pins stay on no net (10,062 pins in the sign-off grid check of run top-22).
set held {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
    lappend held $inst
  }
}
global_connect
foreach inst $held {
  $inst setDoNotTouch 1
}

# REPORTS
estimate_parasitics -placement
report_cts -out_file $reports/6_cts_tree.rpt
report_worst_slack -max > $reports/6_cts_slack.rpt
report_tns -max >> $reports/6_cts_slack.rpt
report_worst_slack -min >> $reports/6_cts_slack.rpt
report_tns -min >> $reports/6_cts_slack.rpt

set counts [dict create]
set areas [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$inst getName]
  if {[$master isBlock]} {
    set kind partitions
  } elseif {[$master getType] ne "CORE"} {
    set kind "taps and ties"
  } elseif {[regexp {^(clkbuf|clkload|delaybuf|partition_clock|register_clock|clock_sink_buffer|clock_twin|.*_port_buffer|.*_trunk_buffer)} $name]} {
    set kind "clock buffers"
  } elseif {[regexp {^hold\d+$} $name]} {
    set kind "hold buffers"
  } elseif {[regexp {^(wire|place|rebuffer|split|input|output)\d+$} $name]} {
    set kind "repair buffers"
  } else {
    set kind "logic and registers"
  }
  dict incr counts $kind
  dict set areas $kind [expr {([dict exists $areas $kind] ? [dict get $areas $kind] : 0) \
    + [$master getWidth] * [$master getHeight] / 1e6}]
}
set report [open $reports/6_cts_cells.rpt w]
dict for {kind count} $counts {
  puts $report [format "%-20s %6d cells %10.1f um2" $kind $count [dict get $areas $kind]]
}
close $report
report_design_area >> $reports/6_cts_cells.rpt

write_db $out/6_cts.odb
