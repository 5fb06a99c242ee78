source $::env(COMMON_DIR)/platform.tcl
set_thread_count $::env(THREADS)
set out $::env(OUT_DIR)
set reports $out/reports

read_db $out/2_floorplan.odb

# SUPPLY NETS
add_global_connection -net $power_net -pin_pattern "^$power_net\$" -power
add_global_connection -net $ground_net -pin_pattern "^$ground_net\$" -ground
global_connect
set_voltage_domain -name CORE -power $power_net -ground $ground_net

# TOP GRID
# M8 and M9 carry the mesh over the whole die and are the top's supply pins.
# M7 straps come down every 2.2 to 2.6 um, alternating VDD and VSS, so that each
# partition M6 supply wire meets a stack of its own net about every 5 um. With a
# stack every 9.6 um the drop along those thin wires took the top to 1.83% on
# VDD and 1.96% on VSS against its 1.8% (run top-18).
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# M7 STRAP STEP AND PHASE
# The top's clock wires come down on M7 onto each partition's clock pin, a 256 nm M6 shape at the
# spine edge. Where a strap covered the pin, the router found free tracks only at or past the
# pin's ends, and its M6 jogs there ran into the partition's obstruction: 8 routing violations and
# 15 DRC markers in columns 1 and 2 (run top-19). A strap along a partition's edge takes the
# vertical capacity of the gcells there that the partition already halves: with straps 32 nm from
# the edges of column 2, the global route overflowed along them (150, run top-20). The step between
# straps (VDD to VSS) and their phase are chosen together, on the M7 track grid, as those that
# leave the partition clock pins and edges farthest from any strap. pdngen puts the first strap's
# centre on the last M7 track at or below the core edge plus the offset, so the offset is given
# from the core edge to the chosen track.
set block [ord::get_db_block]
set strap_width 288
set m7_pitch 64
set m7_first 16
set core_x0 [[$block getCoreArea] xMin]
set clock_pins {}
set partition_edges {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || [$master findMTerm core_clk] eq "NULL"} continue
  lappend partition_edges [[$inst getBBox] xMin] [[$inst getBBox] xMax]
  foreach mpin [[$master findMTerm core_clk] getMPins] {
    foreach shape [$mpin getGeometry] {
      lappend clock_pins [list [$inst getName] [expr {[[$inst getBBox] xMin] + [$shape xMin]}] \
        [expr {[[$inst getBBox] xMin] + [$shape xMax]}]]
    }
  }
}
if {[llength $clock_pins] != 8} {
  error "found [llength $clock_pins] partition clock pin shapes, expected 8"
}

# Distance from the nearest strap edge to the nearest pin end or partition edge.
proc strap_clearance {centre step pins edges} {
  global strap_width
  set least ""
  foreach pin $pins {
    lassign $pin - x0 x1
    set phase [expr {(($x0 + $x1) / 2 - $centre) % $step}]
    set distance [expr {min($phase, $step - $phase) - $strap_width / 2 - ($x1 - $x0) / 2}]
    if {$least eq "" || $distance < $least} { set least $distance }
  }
  foreach edge $edges {
    set phase [expr {($edge - $centre) % $step}]
    set distance [expr {min($phase, $step - $phase) - $strap_width / 2}]
    if {$distance < $least} { set least $distance }
  }
  return $least
}

# Steps of 34 to 40 tracks keep a stack of each net on every partition supply wire within 5.2 um.
set best ""
for {set tracks 34} {$tracks <= 40} {incr tracks} {
  set step [expr {$tracks * $m7_pitch}]
  set first_track [expr {$m7_first + int(ceil(double($core_x0 + $step - $m7_first) / $m7_pitch)) * $m7_pitch}]
  for {set k 0} {$k < $tracks} {incr k} {
    set centre [expr {$first_track + $k * $m7_pitch}]
    set clearance [strap_clearance $centre $step $clock_pins $partition_edges]
    if {$best eq "" || $clearance > [lindex $best 2]} { set best [list $step $centre $clearance] }
  }
}
lassign $best strap_step strap_centre strap_margin
set strap_offset [expr {($strap_centre - $core_x0) / 1000.0}]
puts [format "M7 straps every %.3f um from %.3f um: %.3f um from the nearest partition clock pin or edge" \
  [expr {$strap_step / 1000.0}] [expr {$strap_centre / 1000.0}] [expr {$strap_margin / 1000.0}]]
add_pdn_stripe -grid top -layer M7 -width [expr {$strap_width / 1000.0}] -spacing [expr {($strap_step - $strap_width) / 1000.0}] \
  -pitch [expr {2 * $strap_step / 1000.0}] -offset $strap_offset -snap_to_grid
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 3.8 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 3.8 -pitch 10.8 -offset 2.7

# The rails of the spine and channel rows rise to M7 in stacked vias, whose
# V6 cuts need the same wider pitch as the partition landings below.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid top -layers {M7 M8}
# The deck wants wider V8 spacing than pdngen's default arrays.
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# PARTITION GRID
# The partitions' supply pins are single M6 wires; the top's M7 straps land on
# them. pdngen's default V6 arrays stand 34 nm apart against the 45 nm rule.
define_pdn_grid -macro -cells ifm_lane -name lane -voltage_domains CORE -grid_over_boundary
add_pdn_connect -grid lane -layers {M6 M7} -cut_pitch {0.078 0.078}

pdngen

# GRID CHECKS
foreach net [list $power_net $ground_net] {
  check_power_grid -net $net -error_file $reports/3_pdn_$net.rpt
}

# No M7 strap within two M7 pitches of a partition clock pin's ends.
set closest ""
foreach net_name [list $power_net $ground_net] {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M7"} continue
      foreach pin $clock_pins {
        lassign $pin - x0 x1
        set gap [expr {max([$box xMin] - $x1, $x0 - [$box xMax])}]
        if {$closest eq "" || $gap < $closest} { set closest $gap }
      }
    }
  }
}
if {$closest eq "" || $closest < 2 * $m7_pitch} {
  error "an M7 strap lies [expr {$closest eq {} ? {nowhere} : $closest / 1000.0}] um from a partition clock pin"
}
puts [format "closest M7 strap to a partition clock pin: %.3f um" [expr {$closest / 1000.0}]]
set closest_edge ""
foreach net_name [list $power_net $ground_net] {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M7"} continue
      foreach edge $partition_edges {
        set gap [expr {max([$box xMin] - $edge, $edge - [$box xMax])}]
        if {$closest_edge eq "" || $gap < $closest_edge} { set closest_edge $gap }
      }
    }
  }
}
if {$closest_edge < 0} {
  error "an M7 strap crosses a partition edge"
}
puts [format "closest M7 strap to a partition edge: %.3f um" [expr {$closest_edge / 1000.0}]]

# Every partition supply wire needs a stack of its own net at least every
# 10 um along its length, ends included.
set dbu [$block getDbUnitsPerMicron]
set stack_limit [expr {10.0 * $dbu}]
set report [open $reports/3_pdn_stacks.rpt w]
set worst 0
foreach net_name [list $power_net $ground_net] {
  set net [$block findNet $net_name]
  set stacks [dict create]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} continue
      set via [$box getTechVia]
      if {$via eq "NULL"} { set via [$box getBlockVia] }
      if {[[$via getBottomLayer] getName] ne "M6"} continue
      lassign [$box getViaXY] x y
      dict lappend stacks $y $x
    }
  }
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    set box [$inst getBBox]
    set flip_y [expr {[$inst getOrient] in {MX R180}}]
    set wires 0
    set largest 0
    foreach mpin [[$master findMTerm $net_name] getMPins] {
      foreach shape [$mpin getGeometry] {
        if {[[$shape getTechLayer] getName] ne "M6"} continue
        set low [expr {$flip_y ? [$box yMax] - [$shape yMax] : [$box yMin] + [$shape yMin]}]
        set high [expr {$low + [$shape yMax] - [$shape yMin]}]
        set x0 [expr {[$box xMin] + [$shape xMin]}]
        set x1 [expr {[$box xMin] + [$shape xMax]}]
        set xs {}
        for {set y $low} {$y <= $high} {incr y} {
          if {![dict exists $stacks $y]} continue
          foreach x [dict get $stacks $y] {
            if {$x >= $x0 && $x <= $x1} { lappend xs $x }
          }
        }
        set edges [concat $x0 [lsort -integer $xs] $x1]
        for {set i 1} {$i < [llength $edges]} {incr i} {
          set gap [expr {[lindex $edges $i] - [lindex $edges $i-1]}]
          if {$gap > $largest} { set largest $gap }
        }
        incr wires
      }
    }
    puts $report [format "%-24s %s %3d M6 wires, largest gap between stacks %.2f um" \
      [$inst getName] $net_name $wires [expr {$largest / double($dbu)}]]
    if {$largest > $worst} { set worst $largest }
  }
}
close $report
if {$worst > $stack_limit} {
  error [format "a partition supply wire goes %.2f um without a stack" [expr {$worst / double($dbu)}]]
}

write_db $out/3_pdn.odb
