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
# M7 straps come down every 2.4 um, alternating VDD and VSS, so that each
# partition M6 supply wire meets a stack of its own net every 4.8 um. With a
# stack every 9.6 um the drop along those thin wires took the top to 1.83% on
# VDD and 1.96% on VSS against its 1.8% (run top-18).
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M7 -width 0.288 -spacing 2.112 -pitch 4.8 -offset 2.4 -snap_to_grid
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

# Every partition supply wire needs a stack of its own net at least every
# 10 um along its length, ends included.
set block [ord::get_db_block]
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
