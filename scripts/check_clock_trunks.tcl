source scripts/check_results.tcl
set level $::env(LEVEL)
set check_key clock_trunks_$level
need_file $::env(DB)
read_db $::env(DB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set access [expr {round(1000 * ([info exists ::env(PIN_ACCESS_UM)] ? $::env(PIN_ACCESS_UM) : 1.0))}]

# LAYERS
# Trunks run on M5 and M6 in a partition and on M6 and M7 at the top. The top's nets into the
# partitions' clock pins are trunks at both levels, so they keep to M6.
set permitted [dict get {ifm_lane {M5 M6} ifm_top {M6 M7}} $level]
set partition_permitted {M6}
set roots [dict get {ifm_lane {core_clk} ifm_top {core_clk ring_clk}} $level]

# CLOCK NETS
# From each clock port through every cell that is not a sink. Sinks are the clock pins of flops,
# latches and clock gates, and the pins of macros and partitions; the tree goes on below each
# clock gate's output.
proc sink {inst} {
  set master [$inst getMaster]
  expr {[$master isBlock] || [regexp {^(DFF|SDF|ICG|DHL|DLL|ASYNC)} [$master getName]]}
}

set clock_nets {}
foreach root $roots {
  set bterm [$block findBTerm $root]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    puts "FAIL no clock port $root"
    exit 1
  }
  lappend clock_nets [$bterm getNet]
}
set sinks_of [dict create]
for {set i 0} {$i < [llength $clock_nets]} {incr i} {
  set net [lindex $clock_nets $i]
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} continue
    set inst [$iterm getInst]
    if {[sink $inst]} {
      lappend sinks $iterm
      if {![string match ICG* [[$inst getMaster] getName]]} continue
    }
    foreach output [$inst getITerms] {
      if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL" && [lsearch -exact $clock_nets [$output getNet]] < 0} {
        lappend clock_nets [$output getNet]
      }
    }
  }
  dict set sinks_of $net $sinks
}

# TRUNKS
# A trunk is a clock net above the last buffer level: it drives clock-tree cells only, and no
# flop, latch, clock-gate or macro pin. At the top a net into a partition's clock pin is a trunk
# too, whatever else it drives.
set trunks [dict create]
foreach net $clock_nets {
  set sinks [dict get $sinks_of $net]
  set feeds_partition 0
  foreach iterm $sinks {
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock] && [$master getName] eq "ifm_lane"} { set feeds_partition 1 }
  }
  if {$feeds_partition} {
    dict set trunks $net $partition_permitted
  } elseif {[llength $sinks] == 0} {
    dict set trunks $net $permitted
  }
}
if {[dict size $trunks] == 0} {
  puts "FAIL no clock trunk found from [join $roots {, }]"
  exit 1
}

# PLANTED FAULT
# BREAK=m3_trunk adds a 5 um M3 segment to a trunk, in memory.
if {[planted]} {
  if {$::env(BREAK) ne "m3_trunk"} { error "unknown fault $::env(BREAK)" }
  foreach net [dict keys $trunks] {
    if {[$net getWire] ne "NULL"} break
  }
  lassign [[lindex [$net getITerms] 0] getAvgXY] - x y
  set x [expr {$x + 3000}]
  set encoder [odb::dbWireEncoder]
  $encoder append [$net getWire]
  $encoder newPath [$tech findLayer M3] ROUTED
  $encoder addPoint $x $y
  $encoder addPoint $x [expr {$y + 5000}]
  $encoder end
  puts "planting fault: a 5 um M3 segment on [$net getName]"
}

# WIRES
# Vias are allowed at any level. A segment on another layer is pin access when it lies within
# the access distance of a pin of its net.
proc pin_boxes {net} {
  set boxes {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return $boxes
}

proc near_pin {boxes x0 y0 x1 y1} {
  global access
  foreach box $boxes {
    lassign $box bx0 by0 bx1 by1
    if {$x0 >= $bx0 - $access && $y0 >= $by0 - $access && $x1 <= $bx1 + $access && $y1 <= $by1 + $access} { return 1 }
  }
  return 0
}

set on_layer 0
set off_layer 0
set pin_access 0
set unrouted {}
set strays {}
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
dict for {net layers} $trunks {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    lappend unrouted [$net getName]
    continue
  }
  set boxes [pin_boxes $net]
  set paths [odb::dbWirePathItr]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} continue
      set layer [[$shape getTechLayer] getName]
      set length [expr {max([$shape getDX], [$shape getDY])}]
      if {$layer in $layers} {
        incr on_layer $length
      } elseif {[near_pin $boxes [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]} {
        incr pin_access $length
      } else {
        incr off_layer $length
        lappend strays "[$net getName] $layer [format %.2f [expr {$length / 1000.0}]] um"
      }
    }
  }
}

# RESULTS
puts "trunk: a clock net that drives no flop, latch, clock-gate or macro pin directly (only clock-tree cells);\
  at the top also every net into a partition's clock pin"
puts "permitted: [join $permitted {, }], partition clock nets at the top [join $partition_permitted {, }];\
  vias anywhere; other layers within [expr {$access / 1000.0}] um of a pin of the net"
puts "[llength $clock_nets] clock nets, [dict size $trunks] trunks"
set routed_count [expr {[dict size $trunks] - [llength $unrouted]}]
result routed [expr {[llength $unrouted] == 0}] "$routed_count of [dict size $trunks] trunks have wires [lrange $unrouted 0 4]"
set judged [expr {$on_layer + $off_layer}]
set share [expr {$judged ? 100.0 * $on_layer / $judged : 0.0}]
result layers [expr {$judged > 0 && $off_layer == 0}] [format "%.2f%% of %.1f um on permitted layers, %.1f um off, %.1f um pin access %s" \
  $share [expr {$judged / 1000.0}] [expr {$off_layer / 1000.0}] [expr {$pin_access / 1000.0}] [lrange $strays 0 4]]
finish
