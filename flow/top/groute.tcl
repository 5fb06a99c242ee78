source $::env(COMMON_DIR)/platform.tcl
source $::env(COMMON_DIR)/sdc.tcl
set_thread_count $::env(THREADS)
set out [file normalize $::env(OUT_DIR)]
set reports $out/reports

read_db $out/4_place.odb
set corner slow
source $::env(COMMON_DIR)/libraries.tcl
if {$::env(LANE_LIB_SLOW) ne ""} {
  read_liberty $::env(LANE_LIB_SLOW)
}
read_sdc_checked $::env(TOP_SDC)
source $::env(COMMON_DIR)/rc.tcl
source $::env(TOP_DIR)/layer_rc.tcl
source $::env(TOP_DIR)/partition_budgets.tcl
source $::env(TOP_DIR)/partition_tracks.tcl
set_dont_use $dont_use

# ROUTING LAYERS
# M2 keeps half its tracks for the spine cells' pins; the rest lose only what
# the router needs for vias.
set_routing_layers -signal M2-M7 -clock M2-M7
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.25
set_global_routing_layer_adjustment M4-M7 0.1

# GLOBAL ROUTE
# The clocks have no tree yet: their nets, thousands of sinks each, are left
# to the tree stage. Overflow is reported here rather than stopping the run.
# The tenth of nets with the least slack, the long port and crossbar wires
# among them, keep their routes when congestion is repaired.
open_partition_tracks
tee -file $reports/5_groute_layers.rpt [list global_route -congestion_iterations $::env(TOP_GROUTE_ITERATIONS) \
  -allow_congestion -verbose -skip_large_fanout_nets 1000 -critical_nets_percentage 10 \
  -congestion_report_file $reports/5_groute_congestion.rpt]

close_partition_tracks
write_guides $out/5_groute.guide

# MIDDLE CUT
# West-east wires and open tracks where a vertical line crosses the die: at its
# middle, which falls in the centre channel, and through the middle of each
# partition column. Over a partition a track is open where neither an
# obstruction nor a pin of the partition covers it, which leaves the reserved
# M6 tracks. Wires are counted from the route guides, once a net and layer.
# The open tracks are read from the abstract.
set block [ord::get_db_block]
set die [$block getDieArea]
set lanes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend lanes $inst }
}
set cuts [list "die middle" [expr {([$die xMin] + [$die xMax]) / 2}]]
foreach inst $lanes {
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  if {$x ni $cuts} { lappend cuts [format "column at %.1f um" [ord::dbu_to_microns $x]] $x }
}
set layers {M2 M4 M6}

# the partitions that a cut crosses, and what each covers there in its own frame
proc covered_at {inst layer_name x} {
  set box [$inst getBBox]
  set local_x [expr {[$inst getOrient] in {MY R180} ? [$box xMax] - $x : $x - [$box xMin]}]
  set master [$inst getMaster]
  set shapes [lmap obs [$master getObstructions] { list [$obs getTechLayer] $obs }]
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach shape [$mpin getGeometry] { lappend shapes [list [$shape getTechLayer] $shape] }
    }
  }
  set spans {}
  foreach pair $shapes {
    lassign $pair layer shape
    if {[$layer getName] ne $layer_name || [$shape xMin] > $local_x || [$shape xMax] < $local_x} continue
    if {[$inst getOrient] in {MX R180}} {
      lappend spans [list [expr {[$box yMax] - [$shape yMax]}] [expr {[$box yMax] - [$shape yMin]}]]
    } else {
      lappend spans [list [expr {[$box yMin] + [$shape yMin]}] [expr {[$box yMin] + [$shape yMax]}]]
    }
  }
  return $spans
}

set open [dict create]
foreach {label x} $cuts {
  foreach layer_name $layers {
    set layer [[$block getTech] findLayer $layer_name]
    set width [$layer getWidth]
    set blocked {}
    set rows {}
    foreach inst $lanes {
      set box [$inst getBBox]
      if {[$box xMin] > $x || [$box xMax] < $x} continue
      lappend rows [list [$box yMin] [$box yMax]]
      lappend blocked {*}[covered_at $inst $layer_name $x]
    }
    set free_channel 0
    set free_partition 0
    foreach y [[$block findTrackGrid $layer] getGridY] {
      set inside 0
      foreach row $rows {
        if {$y >= [lindex $row 0] && $y <= [lindex $row 1]} { set inside 1 }
      }
      set hit 0
      if {$inside} {
        foreach span $blocked {
          if {$y + $width / 2 > [lindex $span 0] && $y - $width / 2 < [lindex $span 1]} { set hit 1; break }
        }
      }
      if {!$inside} {
        incr free_channel
      } elseif {!$hit} {
        incr free_partition
      }
    }
    dict set open $label $layer_name [list $free_channel $free_partition $rows]
  }
}

# nets whose guide on a layer spans the cut
set wires [dict create]
set guide [open $out/5_groute.guide]
set seen [dict create]
while {[gets $guide line] >= 0} {
  if {[llength $line] == 1 && $line ne "(" && $line ne ")"} {
    set seen [dict create]
    continue
  }
  if {[llength $line] != 5 || [lindex $line 4] ni $layers} continue
  lassign $line x0 y0 x1 y1 layer_name
  foreach {label x} $cuts {
    if {$x0 >= $x || $x1 <= $x || [dict exists $seen $label $layer_name]} continue
    set over 0
    foreach row [lindex [dict get $open $label $layer_name] 2] {
      set y [expr {($y0 + $y1) / 2}]
      if {$y >= [lindex $row 0] && $y <= [lindex $row 1]} { set over 1 }
    }
    dict set seen $label $layer_name 1
    dict incr wires "$label $layer_name $over"
  }
}
close $guide

set report [open $reports/5_groute_middle_cut.rpt w]
puts $report [format "%-20s %-5s %10s %10s %10s %10s %7s" cut layer "open chan" "wires" "open part" "wires" "use%"]
foreach {label x} $cuts {
  set totals {0 0 0 0}
  foreach layer_name $layers {
    lassign [dict get $open $label $layer_name] channel partition
    set in_channel [expr {[dict exists $wires "$label $layer_name 0"] ? [dict get $wires "$label $layer_name 0"] : 0}]
    set in_partition [expr {[dict exists $wires "$label $layer_name 1"] ? [dict get $wires "$label $layer_name 1"] : 0}]
    set row [list $channel $in_channel $partition $in_partition]
    set totals [lmap t $totals r $row { expr {$t + $r} }]
    puts $report [format "%-20s %-5s %10d %10d %10d %10d %6.1f%%" $label $layer_name {*}$row \
      [expr {100.0 * ($in_channel + $in_partition) / max(1, $channel + $partition)}]]
  }
  lassign $totals channel in_channel partition in_partition
  puts $report [format "%-20s %-5s %10d %10d %10d %10d %6.1f%%" $label all {*}$totals \
    [expr {100.0 * ($in_channel + $in_partition) / max(1, $channel + $partition)}]]
}
close $report

# TIMING ON ROUTE ESTIMATES
estimate_parasitics -global_routing
report_worst_slack -max > $reports/5_groute_slack.rpt
report_tns -max >> $reports/5_groute_slack.rpt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
  -fields {capacitance slew fanout} -digits 1 > $reports/5_groute_paths.rpt
report_checks -path_delay max -through [get_pins -of_objects [get_cells -filter "ref_name == ifm_lane" *] \
  -filter "name =~ xbar_out_*"] -group_path_count 3 -format full_clock_expanded \
  -fields {capacitance slew fanout} -digits 1 > $reports/5_groute_crossbar.rpt
tee -file $reports/5_groute_wire_length.rpt {report_wire_length -global_route -summary}

write_db $out/5_groute.odb

# CONGESTION MAP
set area [list [ord::dbu_to_microns [$die xMin]] [ord::dbu_to_microns [$die yMin]] \
  [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Scale bar" visible true
gui::set_display_controls "Heat Maps/Routing Congestion" visible true
gui::set_heatmap Routing ShowLegend 1
save_image -area $area -width 1200 $reports/5_groute_congestion.png
