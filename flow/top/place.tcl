source $::env(COMMON_DIR)/platform.tcl
source $::env(COMMON_DIR)/sdc.tcl
set_thread_count $::env(THREADS)
set out $::env(OUT_DIR)
set reports $out/reports

read_db $out/3_pdn.odb
set corner slow
source $::env(COMMON_DIR)/libraries.tcl
if {$::env(LANE_LIB_SLOW) ne ""} {
  read_liberty $::env(LANE_LIB_SLOW)
}
read_sdc_checked $::env(TOP_SDC)
source $::env(COMMON_DIR)/rc.tcl
source $::env(TOP_DIR)/layer_rc.tcl
# The top's long wires run on M4 to M7, not on the M2 and M3 that the kit's
# average wire includes: estimated on M4 and M5, they get fewer repeaters.
set_wire_rc -signal -layers {M4 M5}
source $::env(TOP_DIR)/partition_budgets.tcl
set_dont_use $dont_use
set_routing_layers -signal M2-M7 -clock M2-M7

# DESTINATION REGISTERS
# Each optical lane's registers, with the inverters between them and the
# partition, stay in a band of the spine along that partition's spine edge:
# the crossbar hop then ends beside the partition, and the partition's
# inputs see a short wire. They are found from the partition's xbar_in pins;
# a driver that also feeds another partition stays free.
set block [ord::get_db_block]
set band_depth [expr {20 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
set band_gap [expr {2 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
set banded 0
foreach lane [$block getInsts] {
  if {[[$lane getMaster] getName] ne "ifm_lane"} continue
  set box [$lane getBBox]
  if {[$lane getOrient] eq "MX"} {
    set y0 [expr {[$box yMax] + $band_gap}]
  } else {
    set y0 [expr {[$box yMin] - $band_gap - $band_depth}]
  }
  set region [odb::dbRegion_create $block [$lane getName]_registers]
  odb::dbBox_create $region [$box xMin] $y0 [$box xMax] [expr {$y0 + $band_depth}]
  $region setRegionType INCLUSIVE
  set group [odb::dbGroup_create $region [$lane getName]_registers]
  foreach iterm [$lane getITerms] {
    if {![string match xbar_in_* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
    set net [$iterm getNet]
    for {set hops 0} {$hops < 3} {incr hops} {
      set driver ""
      set elsewhere 0
      foreach other [$net getITerms] {
        if {[$other isOutputSignal]} { set driver [$other getInst] }
        if {[[[$other getInst] getMaster] isBlock] && [$other getInst] ne $lane} { set elsewhere 1 }
      }
      if {$elsewhere} break
      if {$driver eq "" || [$driver getGroup] ne "NULL"} break
      $group addInst $driver
      incr banded
      if {[[$driver getMaster] isSequential]} break
      foreach input [$driver getITerms] {
        if {[$input isInputSignal]} { set net [$input getNet] }
      }
    }
  }
}
puts "destination registers and their inverters banded beside the partitions: $banded"

# CROSSBAR
# The select logic sits in two blocks in the spine, one for the optical lanes of the west half and
# one for the east half, each centred on the channel between its half's two columns. One block at
# the middle took every select input and output across the same few microns (global-route
# overflow 14,787 after placement, run top-15, against 6,861 for two blocks in run top-17), and a
# block beside each destination's registers sent every read word the length of the spine
# (126,829, run top-16).
set die [$block getDieArea]
set centre [expr {([$die xMin] + [$die xMax]) / 2}]
set south_edge 0
set north_edge [$die yMax]
set halves [dict create west {} east {}]
foreach lane [$block getInsts] {
  if {![[$lane getMaster] isBlock]} continue
  set box [$lane getBBox]
  if {[$lane getOrient] eq "MX"} {
    set south_edge [expr {max($south_edge, [$box yMax])}]
  } else {
    set north_edge [expr {min($north_edge, [$box yMin])}]
  }
  dict lappend halves [expr {[$box xMax] <= $centre ? "west" : "east"}] $lane
}
set y0 [expr {$south_edge + $band_gap + $band_depth}]
set y1 [expr {$north_edge - $band_gap - $band_depth}]
dict for {half lanes} $halves {
  set cone [dict create]
  set nets {}
  set xs {}
  foreach lane $lanes {
    lappend xs [[$lane getBBox] xMin] [[$lane getBBox] xMax]
    foreach inst [[$block findGroup [$lane getName]_registers] getInsts] {
      if {![[$inst getMaster] isSequential]} continue
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getMTerm] getName] eq "D"} {
          lappend nets [$iterm getNet]
        }
      }
    }
  }
  while {[llength $nets]} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isSequential] || [$master isBlock] || [$inst getGroup] ne "NULL" || [dict exists $cone $inst]} continue
      dict set cone $inst 1
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} { lappend nets [$input getNet] }
      }
    }
  }
  set cone_area 0
  foreach inst [dict keys $cone] {
    set cone_area [expr {$cone_area + double([[$inst getMaster] getWidth]) * [[$inst getMaster] getHeight]}]
  }
  set width [expr {round($cone_area / ($y1 - $y0) / $::env(TOP_CROSSBAR_DENSITY))}]
  set xs [lsort -integer -unique $xs]
  set middle [expr {([lindex $xs 1] + [lindex $xs 2]) / 2}]
  set region [odb::dbRegion_create $block crossbar_$half]
  odb::dbBox_create $region [expr {$middle - $width / 2}] $y0 [expr {$middle + $width / 2}] $y1
  $region setRegionType INCLUSIVE
  set group [odb::dbGroup_create $region crossbar_$half]
  foreach inst [dict keys $cone] {
    $group addInst $inst
  }
  puts [format "crossbar %s: %d select cells, %.0f um2, in a block %.1f um wide at x = %.1f um" $half \
    [dict size $cone] [expr {$cone_area / 1e6}] [expr {$width / 1000.0}] [expr {$middle / 1000.0}]]
}

# PORT BUFFERS
# Port and turn buffers are placed before global placement and held there, so
# that the placer's own repeaters follow the planned route. buffer_ports passes
# over an input whose loads are all partition pins, which would leave the host
# lanes unbuffered from the die edge to the far columns and out of the
# resizer's reach: those inputs get their buffer here, beside the pin.
buffer_ports -inputs -outputs
set port_buffer [cell_name BUFx2 [lindex $flow_vts 0]]
set core [$block getCoreArea]
set added 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL" || $net eq "NULL"} continue
  set loads [$net getITerms]
  if {![llength $loads]} continue
  set blocks_only 1
  foreach iterm $loads {
    if {![[[$iterm getInst] getMaster] isBlock]} { set blocks_only 0 }
  }
  if {!$blocks_only} continue
  set pin [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set x [expr {min(max($x, [$core xMin]), [$core xMax])}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax])}]
  insert_buffer -buffer_cell $port_buffer -net [$net getName] -location [list [ord::dbu_to_microns [expr {round($x)}]] [ord::dbu_to_microns [expr {round($y)}]]] \
    -buffer_name pin_buffer$added -net_name pin_net$added
  incr added
}
puts "input buffers beside pins that feed only partitions: $added"

# TURN BUFFERS
# A host or optical wire runs along the spine and turns into the channel beside its partition. Its
# turn buffer stands in the spine at the channel's mouth, so that every planned repeater stands in
# the spine and the free wire from the turn buffer to the pin is the only part in the channel. Put
# on one point at the mouth, the 400 turn buffers of a channel were spread up to 11 um into the
# channel by legalisation, and the chain's last stage ran up the channel among 400 wires: in run
# top-22 such stages routed up to 2.4 times their span, with up to 290 ps of slew. Each turn
# buffer now has a site of its own in the rows beside the mouth, at two thirds density, host
# buffers under the partition east of the mouth and optical ones under the partition west of it,
# so that their wires into the channel do not cross. The pins furthest from the spine get the
# sites nearest the mouth, host_valid first.
set turn_buffer [cell_name BUFx12f SLVT]
set turn_master [[ord::get_db] findMaster $turn_buffer]
set site [[lindex [$block getRows] 0] getSite]
set row_height [$site getHeight]
set site_width [$site getWidth]
set slot_width [expr {([$turn_master getWidth] * 3 / 2 + $site_width - 1) / $site_width * $site_width}]
set slots_per_row [expr {int(15.0 * [$block getDbUnitsPerMicron] / $slot_width)}]
set channel_half [[$block getDieArea] xMax]
foreach lane [$block getInsts] {
  if {[[$lane getMaster] isBlock]} {
    set channel_half [expr {min($channel_half, [[$lane getBBox] xMin] / 2)}]
  }
}
set row_orient [dict create]
foreach row [$block getRows] {
  lassign [$row getOrigin] row_x row_y
  dict lappend row_orient $row_y [list $row_x [expr {$row_x + [[$row getBBox] dx]}] [$row getOrient]]
}
set occupied [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
  set box [$inst getBBox]
  dict lappend occupied [$box yMin] [list [$box xMin] [$box xMax]]
}
proc free_slot {x y width} {
  global row_orient occupied
  if {![dict exists $row_orient $y]} { return "" }
  set orient ""
  foreach row [dict get $row_orient $y] {
    lassign $row x0 x1 row_o
    if {$x >= $x0 && $x + $width <= $x1} { set orient $row_o }
  }
  if {$orient eq "" || ![dict exists $occupied $y]} { return $orient }
  foreach span [dict get $occupied $y] {
    lassign $span x0 x1
    if {$x < $x1 && $x + $width > $x0} { return "" }
  }
  return $orient
}

set core_box [$block getCoreArea]
set turns 0
foreach lane [$block getInsts] {
  if {![[$lane getMaster] isBlock]} continue
  set box [$lane getBBox]
  set north_row [expr {[$lane getOrient] ne "MX"}]
  set edge_y [expr {$north_row ? [$box yMin] : [$box yMax]}]
  foreach side {host opt} {
    # Pins by their distance from the spine edge, furthest first.
    set pins {}
    foreach iterm [$lane getITerms] {
      if {[$iterm getNet] eq "NULL" || ![string match ${side}_* [[$iterm getMTerm] getName]]} continue
      set pin_box [$iterm getBBox]
      set height [expr {abs(([$pin_box yMin] + [$pin_box yMax]) / 2 - $edge_y)}]
      if {[[$iterm getMTerm] getName] eq "host_valid"} { set height 1e12 }
      lappend pins [list $iterm $height]
    }
    set pins [lsort -real -decreasing -index 1 $pins]
    if {$side eq "host"} {
      set mouth_x [expr {[$box xMin] - $channel_half}]
      set first_x [expr {([$box xMin] - $channel_half) / $site_width * $site_width}]
      set step $slot_width
    } else {
      set mouth_x [expr {[$box xMax] + $channel_half}]
      set first_x [expr {(([$box xMax] + $channel_half) / $site_width * $site_width) - $slot_width}]
      set step [expr {-$slot_width}]
    }
    # Sites row by row from the spine edge, nearest the mouth first.
    set slots {}
    for {set row 0} {[llength $slots] < [llength $pins]} {incr row} {
      if {$row > 200} { error "[$lane getName] $side: no room for [llength $pins] turn buffers at the mouth" }
      set y [expr {$north_row ? $edge_y - $band_gap - ($row + 1) * $row_height : $edge_y + $band_gap + $row * $row_height}]
      for {set column 0} {$column < $slots_per_row} {incr column} {
        set x [expr {$first_x + $column * $step}]
        if {$x < [$core_box xMin] || $x + [$turn_master getWidth] > [$core_box xMax]} continue
        set orient [free_slot $x $y [$turn_master getWidth]]
        if {$orient eq ""} continue
        set distance [expr {abs($x + [$turn_master getWidth] / 2 - $mouth_x) + abs($y - $edge_y)}]
        lappend slots [list $x $y $orient $distance]
      }
    }
    set slots [lsort -integer -index 3 $slots]
    foreach pin $pins slot [lrange $slots 0 [expr {[llength $pins] - 1}]] {
      lassign $slot x y orient
      set iterm [lindex $pin 0]
      set buffer [insert_buffer -buffer_cell $turn_buffer -net [[$iterm getNet] getName] \
        -location [list [ord::dbu_to_microns [expr {int($x)}]] [ord::dbu_to_microns [expr {int($y)}]]] \
        -buffer_name turn_buffer$turns -net_name turn_net$turns]
      set inst [$block findInst [get_full_name $buffer]]
      $inst setOrient $orient
      $inst setLocation [expr {int($x)}] [expr {int($y)}]
      $inst setPlacementStatus PLACED
      dict lappend occupied [expr {int($y)}] [list [expr {int($x)}] [expr {int($x) + [$turn_master getWidth]}]]
      incr turns
    }
  }
}
puts "turn buffers at the channels' mouths beside the partitions: $turns"

# PLANNED REPEATERS
# Each host wire from its port buffer to its turn buffer, and each optical wire from its turn buffer
# to its port buffer, gets evenly spaced BUFx12f SLVT repeaters at most TOP_REPEATER_PITCH_UM
# apart, on its Manhattan route in the spine: along it at the port's height, then across it to the
# turn buffer at the channel's mouth (specification, Port wires and repeaters). Left to repair, the worst host wire of run
# top-21 had 13 buffers, BUFx3 among them, 558 ps from port to pin, against the plan's 237 ps. The
# port and turn buffers of a planned wire become BUFx12f SLVT too. The chain's cells and nets are
# dont_touch, so that no later repair resizes, removes or adds to them; the wire from the turn
# buffer to the partition pin stays free.
# The wires are found here and held dont_touch through global placement, whose timing-driven
# repair would otherwise buffer them; the repeaters go in after it. Held in place through global
# placement, the 8,295 BUFx12f of the chains stood several to a site along the ports' pitch and at
# each turn, and the placer's overflow stopped at 0.22 and diverged (run top-22, first attempt).
set repeater_master [cell_name BUFx12f SLVT]
set repeater_pitch [expr {round($::env(TOP_REPEATER_PITCH_UM) * [$block getDbUnitsPerMicron])}]
proc inst_centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
# Returns the single load iterm of a net, or "" if it has another load or a port.
proc only_load {net} {
  if {[llength [$net getBTerms]]} { return "" }
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { lappend loads $iterm }
  }
  expr {[llength $loads] == 1 ? [lindex $loads 0] : ""}
}
# Each planned wire: its driving cell, its load cell, and which of the two is the turn buffer.
set planned {}
foreach turn [$block getInsts] {
  if {![regexp {^turn_buffer\d+$} [$turn getName]]} continue
  set turn_in [[$turn findITerm A] getNet]
  set turn_out [[$turn findITerm Y] getNet]
  set driver ""
  foreach iterm [$turn_in getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
  }
  # A host wire: the turn buffer's input comes from a port buffer. An optical wire: the turn
  # buffer's output goes to a port buffer alone.
  if {$driver ne "" && [regexp {^(pin_buffer|input)\d+$} [$driver getName]] && [only_load $turn_in] ne ""} {
    lappend planned [list $driver $turn to]
    $turn_in setDoNotTouch 1
  } else {
    set load [only_load $turn_out]
    if {$load eq "" || ![regexp {^output\d+$} [[$load getInst] getName]]} continue
    lappend planned [list $turn [$load getInst] from]
    $turn_out setDoNotTouch 1
  }
}
puts "planned wires: [llength $planned]"

set held {}
foreach inst [$block getInsts] {
  if {[regexp {^(pin_buffer|turn_buffer|repeater|input|output)\d+$} [$inst getName]]} {
    $inst setPlacementStatus FIRM
    lappend held $inst
  }
}
source $::env(TOP_DIR)/scan_swap.tcl

# GLOBAL PLACEMENT
global_placement -timing_driven -density $::env(TOP_PLACE_DENSITY) -pad_left 1 -pad_right 1
foreach inst $held {
  $inst setPlacementStatus PLACED
}
# BUFFER CHAINS
# The timing-driven rounds' buffers go on moving with the cells. On top-23's placement 721 of them
# stood within 3 um of the one buffer they drive, and the crossbar hop from lane 4 into
# u_xbar.lane[7] crossed three such pairs at about 45 ps each; taking out only those (top-24's
# third trial) moved the hop out of the five worst paths but left twelve-buffer chains standing
# (-80.0 ps on the global route). Every wire or place buffer whose only load is another buffer
# comes out, at any distance, and the strong drivers and the repair after placement buffer those
# wires again on the final positions. Keeping none of the rounds' buffers instead left the core
# reset's fanout as a chain of 29 buffers, at -111.1 ps (top-24's first trial).
set links {}
foreach inst [$block getInsts] {
  if {![regexp {^(wire|place)\d+$} [$inst getName]] || [$inst isDoNotTouch]} continue
  if {![string match BUF* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL" || [$net isDoNotTouch]} continue
  set load_iterm [only_load $net]
  if {$load_iterm eq ""} continue
  if {![string match BUF* [[[$load_iterm getInst] getMaster] getName]]} continue
  lappend links [$inst getName]
}
# remove_buffers reads its arguments as names and strips every buffer of the design when they
# match nothing (RSZ-0026 read 42,193 in top-24's second trial), so the names go in one by one
# and the count of buffers is checked after it.
proc buffer_count {block} {
  set count 0
  foreach inst [$block getInsts] {
    if {[string match BUF* [[$inst getMaster] getName]]} { incr count }
  }
  return $count
}
if {[llength [get_cells $links]] != [llength $links]} {
  error "buffer chains: [llength $links] names, [llength [get_cells $links]] cells found"
}
set buffers_before [buffer_count $block]
if {[llength $links] > 0} { remove_buffers {*}$links }
set removed [expr {$buffers_before - [buffer_count $block]}]
puts "buffer chains: [llength $links] links found, $removed buffers removed"
if {$removed > [llength $links]} { error "remove_buffers took $removed buffers for [llength $links] links" }
write_db $out/4_1_global.odb
source $::env(TOP_DIR)/scan_stitch.tcl

# The repeaters of the planned wires, on the route between their ends, which were held in place.
proc plan_points {from to turn_end pitch} {
  lassign [inst_centre $from] x0 y0
  lassign [inst_centre $to] x1 y1
  set dx [expr {abs($x1 - $x0)}]
  set dy [expr {abs($y1 - $y0)}]
  set length [expr {$dx + $dy}]
  set stages [expr {int(ceil(double($length) / $pitch))}]
  set points {}
  for {set i 1} {$i < $stages} {incr i} {
    set t [expr {double($length) * $i / $stages}]
    if {$turn_end eq "from"} {
      # From the turn: vertical first, then horizontal.
      if {$t <= $dy} {
        lappend points [list $x0 [expr {$y0 + ($y1 > $y0 ? $t : -$t)}]]
      } else {
        lappend points [list [expr {$x0 + ($x1 > $x0 ? $t - $dy : $dy - $t)}] $y1]
      }
    } else {
      # From the port: horizontal first, then vertical.
      if {$t <= $dx} {
        lappend points [list [expr {$x0 + ($x1 > $x0 ? $t : -$t)}] $y0]
      } else {
        lappend points [list $x1 [expr {$y0 + ($y1 > $y0 ? $t - $dx : $dx - $t)}]]
      }
    }
  }
  return $points
}
set repeaters 0
set repeater_cell [[ord::get_db] findMaster $repeater_master]
foreach wire $planned {
  lassign $wire from to turn_end
  set points [plan_points $from $to $turn_end $repeater_pitch]
  [[$from findITerm Y] getNet] setDoNotTouch 0
  foreach inst [list $from $to] {
    if {[regexp {^(pin_buffer|turn_buffer)\d+$} [$inst getName]]} { $inst swapMaster $repeater_cell }
  }
  # Inserted from the load end, each new repeater driving the one after it.
  set load_pin [get_pins [$to getName]/A]
  set chain [list $from $to]
  for {set i [expr {[llength $points] - 1}]} {$i >= 0} {incr i -1} {
    lassign [lindex $points $i] x y
    set buffer [insert_buffer -buffer_cell $repeater_master -load_pins $load_pin \
      -location [list [ord::dbu_to_microns [expr {round($x)}]] [ord::dbu_to_microns [expr {round($y)}]]] \
      -buffer_name repeater$repeaters -net_name repeater_net$repeaters]
    set buffer_name [get_full_name $buffer]
    set load_pin [get_pins $buffer_name/A]
    lappend chain [$block findInst $buffer_name]
    incr repeaters
  }
  # The port buffers that buffer_ports made (input, output) stay free for repair to size.
  foreach inst $chain {
    if {![regexp {^(input|output)\d+$} [$inst getName]]} { $inst setDoNotTouch 1 }
    if {$inst ne $to} { [[$inst findITerm Y] getNet] setDoNotTouch 1 }
  }
}
puts "planned repeaters: $repeaters on [llength $planned] wires, at most $::env(TOP_REPEATER_PITCH_UM) um apart"

# STRONG DRIVERS
# Repair buffers a long net for slew in segments that its own driver could drive: behind an
# AOI211x1, the 97 um net into u_lane_map.select_pick[237] got twelve BUFx2 and BUFx3, each
# driving 2.0 fF, 264 ps in all, and with the small buffers barred sixteen BUFx5 and BUFx6f, each
# again at 2.0 fF. With a BUFx12f put beside the driver first, repair left that net alone and it
# took 80 ps (scratch session on top-24's fourth placement). With the rule at 40 um,
# a 37 um net behind another AOI211x1 still took six BUFx2 (top-24's fifth trial). A logic cell,
# whose sizes end far below a buffer's (AOI211x1 is the largest AOI211), or a partition pin, which
# repair cannot size at all, whose farthest load lies more than TOP_STRONG_DRIVER_UM away gets a
# buffer beside it before the electrical repair: BUFx12f beyond 40 um, BUFx6f below. Buffers and
# inverters are left to repair, which sizes them up.
set strong_masters [list [cell_name BUFx6f [lindex $flow_vts 0]] [cell_name BUFx12f [lindex $flow_vts 0]]]
set strong_span [expr {$::env(TOP_STRONG_DRIVER_UM) * [$block getDbUnitsPerMicron]}]
set long_span [expr {40 * [$block getDbUnitsPerMicron]}]
set weak_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net isSpecial] || [$net isDoNotTouch] || [llength [$net getBTerms]]} continue
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver $iterm } elseif {[$iterm isInputSignal]} { lappend loads $iterm }
  }
  if {$driver eq "" || [llength $loads] == 0 || [[$driver getInst] isDoNotTouch]} continue
  if {[regexp {^(BUF|INV|HB)} [[[$driver getInst] getMaster] getName]]} continue
  lassign [$driver getAvgXY] ok dx dy
  if {!$ok} continue
  set far 0
  foreach iterm $loads {
    lassign [$iterm getAvgXY] ok x y
    if {$ok} { set far [expr {max($far, abs($x - $dx) + abs($y - $dy))}] }
  }
  if {$far > $strong_span} { lappend weak_nets [list [$net getName] $dx $dy [expr {$far > $long_span}]] }
}
set strong 0
foreach entry $weak_nets {
  lassign $entry name dx dy long
  set net [get_nets -quiet $name]
  if {$net eq ""} { error "strong drivers: net $name not found" }
  insert_buffer -buffer_cell [lindex $strong_masters $long] -net $net \
    -location [list [ord::dbu_to_microns $dx] [ord::dbu_to_microns $dy]] \
    -buffer_name strong_driver$strong -net_name strong_driver_net$strong
  incr strong
}
puts "strong drivers: $strong nets over $::env(TOP_STRONG_DRIVER_UM) um from a logic cell or partition pin"

# ELECTRICAL REPAIR
# The mission mode holds the scan enables at 0, and repair passes over a
# constant net; they reach every scan flop and all partitions, so they are
# repaired with the case analysis lifted.
estimate_parasitics -placement
unset_case_analysis [get_ports {scan_en scan_mode}]
repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 0 [get_ports {scan_en scan_mode}]

# TIMING REPAIR
# Slow corner only: hold waits for the clock tree.
repair_tie_fanout -separation 1 [get_lib_pins */TIEHI*/H]
repair_tie_fanout -separation 1 [get_lib_pins */TIELO*/L]
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(TOP_SETUP_MARGIN_PS) -repair_tns 100

# DETAILED PLACEMENT
# A repeater that repair puts over the middle of a partition is 136 rows from
# the nearest row, beyond the legaliser's default reach of 100.
set reach {1000 160}
detailed_placement -max_displacement $reach

# Repeaters that repair put over a partition are legalised into the nearest
# channel, up to half a partition away, which costs the long port and
# crossbar wires their margin: repair once more on legal positions.
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(TOP_SETUP_MARGIN_PS) -repair_tns 100
detailed_placement -max_displacement $reach

# Timing repair removes and moves buffers without looking at slew, and
# legalisation moves the rest: the first electrical repair is undone on about
# 700 nets (run top-06). One more pass on the final positions.
estimate_parasitics -placement
unset_case_analysis [get_ports {scan_en scan_mode}]
repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 0 [get_ports {scan_en scan_mode}]
detailed_placement -max_displacement $reach
optimize_mirroring
check_placement -verbose -report_file_name $reports/4_place_check_placement.rpt

# REPORTS
estimate_parasitics -placement
report_worst_slack -max > $reports/4_place_slack.rpt
report_tns -max >> $reports/4_place_slack.rpt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
  -fields {capacitance slew fanout} -digits 1 > $reports/4_place_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/4_place_electrical.rpt

# The crossbar hop: from a partition's read word through the select into the
# destination lane's register.
report_checks -path_delay max -through [get_pins -of_objects [get_cells -filter "ref_name == ifm_lane" *] \
  -filter "name =~ xbar_out_*"] -group_path_count 3 -format full_clock_expanded \
  -fields {capacitance slew fanout} -digits 1 > $reports/4_place_crossbar.rpt

set counts [dict create]
set areas [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set kind partitions
  } elseif {[$master getType] ne "CORE"} {
    set kind "taps and ties"
  } elseif {[regexp {^(repeater|pin_buffer|turn_buffer)\d+$} [$inst getName]]} {
    set kind "planned repeaters"
  } elseif {[regexp {^(wire|place|rebuffer|split|input|output)\d+$} [$inst getName]]} {
    set kind "repair buffers"
  } else {
    set kind "logic and registers"
  }
  dict incr counts $kind
  dict set areas $kind [expr {([dict exists $areas $kind] ? [dict get $areas $kind] : 0) \
    + [$master getWidth] * [$master getHeight] / 1e6}]
}
set report [open $reports/4_place_cells.rpt w]
dict for {kind count} $counts {
  puts $report [format "%-20s %6d cells %10.1f um2" $kind $count [dict get $areas $kind]]
}
close $report
report_design_area >> $reports/4_place_cells.rpt

write_db $out/4_place.odb
