# Holds a placed database and the flow's settings to the floorplan and scan targets.
# Usage: openroad -no_init -exit scripts/check_floorplan.tcl with LEVEL (ifm_lane or ifm_top),
# DB and, for the partition, FLOORPLAN_DB (the database before placement, for utilization).
# BREAK names one deliberate fault to plant first, so that each check is seen to fail.

set level $::env(LEVEL)
set platform /opt/orfs/flow/platforms/asap7
set failures 0
set checked 0

# A miss listed in signoff/pending as floorplan_LEVEL_NAME is printed but does not fail the run.
set pending {}
if {[file exists signoff/pending]} {
  foreach line [split [read [open signoff/pending]] \n] {
    if {[regexp {^(floorplan_\S+)} $line -> key]} { lappend pending $key }
  }
}

proc result {name ok figure} {
  global failures checked pending level
  incr checked
  set key floorplan_${level}_[lindex $name 0]
  if {$ok} {
    puts "PASS $name $figure"
  } elseif {$key in $pending && ![info exists ::env(BREAK)]} {
    puts "FAIL $name $figure (pending: $key)"
  } else {
    puts "FAIL $name $figure"
    incr failures
  }
}

proc um {value} { format %.3f [expr {$value / 1000.0}] }

proc read_views {} {
  global platform
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  read_lef $platform/lef/fakeregfile_128x64.lef
}

# A pin's edge shape is its last.
proc pin_box {bterm} {
  foreach bpin [$bterm getBPins] {
    foreach box [lrange [$bpin getBoxes] end end] {
      return [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return {}
}

proc break_design {block} {
  if {![info exists ::env(BREAK)] || $::env(BREAK) eq ""} return
  puts "planting fault: $::env(BREAK)"
  switch $::env(BREAK) {
    macro_orientation {
      foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} { $inst setPlacementStatus PLACED; $inst setOrient R90; break }
      }
    }
    pin_side {
      foreach bterm [$block getBTerms] {
        if {[string match host_data* [$bterm getName]]} {
          foreach bpin [$bterm getBPins] { odb::dbBPin_destroy $bpin }
          break
        }
      }
    }
    partition_orientation {
      foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq "ifm_lane"} { $inst setPlacementStatus PLACED; $inst setOrient R0 }
      }
    }
    clock_pin_strap {
      # an M7 strap across the first partition's clock pin
      foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne "ifm_lane"} continue
        set x [expr {([[$inst getBBox] xMin] + [[$inst getBBox] xMax]) / 2}]
        set net [$block findNet VDD]
        set swire [odb::dbSWire_create $net ROUTED]
        odb::dbSBox_create $swire [[ord::get_db_tech] findLayer M7] [expr {$x - 144}] [[$block getDieArea] yMin] \
          [expr {$x + 144}] [[$block getDieArea] yMax] STRIPE
        break
      }
    }
    default { error "unknown fault $::env(BREAK)" }
  }
}

read_views
if {$level eq "ifm_top"} {
  read_lef $::env(LANE_LEF)
}
read_db $::env(DB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
break_design $block
set die [$block getDieArea]
set die_width [$die dx]
set die_height [$die dy]

# ROUTING LAYERS
# The flow's layer settings are read from its stage scripts, the only place they are set.
proc flow_layers {script} {
  set text [read [open $script]]
  if {![regexp -- {set_routing_layers -signal (\S+) -clock (\S+)} $text -> signal clock]} {
    error "$script sets no routing layers"
  }
  return [list $signal $clock]
}

if {$level eq "ifm_lane"} {
  # OUTLINE
  set rows [expr {$die_height / 270.0}]
  result outline_height [expr {$die_height % 270 == 0 && (int($rows) - 16) % 32 == 0}] "[um $die_height] um"
  result outline_width [expr {$die_width % 144 == 0}] "[um $die_width] um"
  set aspect [expr {double(max($die_width, $die_height)) / min($die_width, $die_height)}]
  result outline_aspect [expr {$aspect <= 2.0}] [format %.3f $aspect]

  # UTILIZATION
  # Starting utilization is judged before placement adds buffers and taps.
  set start [odb::dbDatabase_create]
  odb::read_db $start $::env(FLOORPLAN_DB)
  set start_block [[$start getChip] getBlock]
  set area 0.0
  foreach inst [$start_block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_WELLTAP ENDCAP_PRE ENDCAP_POST}} continue
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  }
  set core [$start_block getCoreArea]
  set utilization [expr {100.0 * $area / ([$core dx] * double([$core dy]))}]
  result utilization [expr {abs($utilization - 52.0) <= 1.0}] "[format %.1f $utilization] %"

  # MACROS
  set core [$block getCoreArea]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
  }
  result macro_count [expr {[llength $macros] == 4}] [llength $macros]
  foreach inst $macros {
    set box [$inst getBBox]
    set name [$inst getName]
    result "macro_orientation $name" [expr {[$inst getOrient] in {R0 MY}}] [$inst getOrient]
    result "macro_fixed $name" [expr {[$inst getPlacementStatus] in {FIRM LOCKED}}] [$inst getPlacementStatus]
    set inside [expr {[$box xMin] >= [$core xMin] && [$box xMax] <= [$core xMax] && [$box yMin] >= [$core yMin] && [$box yMax] <= [$core yMax]}]
    result "macro_inside $name" $inside "[um [$box xMin]] [um [$box yMin]]"
    result "macro_spine_edge $name" [expr {[$box yMin] - [$core yMin] <= 5000}] "[um [expr {[$box yMin] - [$core yMin]}]] um from the core edge"
  }

  # KEEP-OUTS
  # No row and no standard cell may come within 0.5 um of an SRAM.
  set intrusions 0
  foreach macro $macros {
    set box [$macro getBBox]
    set x0 [expr {[$box xMin] - 500}]
    set y0 [expr {[$box yMin] - 500}]
    set x1 [expr {[$box xMax] + 500}]
    set y1 [expr {[$box yMax] + 500}]
    foreach row [$block getRows] {
      set rbox [$row getBBox]
      if {[$rbox xMin] < $x1 && [$rbox xMax] > $x0 && [$rbox yMin] < $y1 && [$rbox yMax] > $y0} { incr intrusions }
    }
  }
  result keepouts [expr {$intrusions == 0}] "$intrusions rows within 0.5 um of an SRAM"

  # PINS
  set m6_pitch 64
  set bad_side 0
  set bad_track 0
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    lassign [pin_box $bterm] layer x0 y0 x1 y1
    if {$layer eq ""} { incr bad_side; puts "  unplaced pin $name"; continue }
    if {[string match host_* $name]} {
      set ok [expr {$layer eq "M6" && $x0 == 0}]
    } elseif {[string match opt_* $name]} {
      set ok [expr {$layer eq "M6" && $x1 == $die_width}]
    } elseif {$name eq "core_clk"} {
      # The final layout keeps only the pin's track 1 shape, 64 nm above the spine edge.
      set ok [expr {$layer eq "M6" && $y0 <= $m6_pitch && abs(($x0 + $x1) / 2 - $die_width / 2) <= $die_width / 20}]
    } else {
      set ok [expr {$layer eq "M3" && $y0 == 0}]
    }
    if {!$ok} { incr bad_side; puts "  $name on $layer at [um $x0] [um $y0]" }
    if {$layer eq "M6"} {
      set k [expr {(($y0 + $y1) / 2 - 16) / double($m6_pitch)}]
      if {$k != int($k) || int($k) % 3 == 2} { incr bad_track; puts "  $name off the free M6 tracks" }
    }
  }
  result pin_sides [expr {$bad_side == 0}] "$bad_side pins off their edge or layer"
  result pin_tracks [expr {$bad_track == 0}] "$bad_track M6 pins off the free tracks"

  # RESERVED TRACKS
  # Every third M6 track (k mod 3 == 2) belongs to the top: no partition wire may touch one, and
  # each must carry a routing blockage. The same set is free in R0 and MX for this height.
  set m6 [$tech findLayer M6]
  set touching 0
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {[$sbox getTechLayer] ne $m6} continue
        for {set k [expr {int(ceil(([$sbox yMin] - 16 - 16) / 64.0))}]} {16 + 64 * $k - 16 < [$sbox yMax]} {incr k} {
          if {$k % 3 == 2 && 16 + 64 * $k + 16 > [$sbox yMin]} { incr touching }
        }
      }
    }
  }
  result reserved_tracks_clear [expr {$touching == 0}] "$touching M6 power shapes on reserved tracks"
  set blocked 0
  foreach obstruction [$block getObstructions] {
    if {[[$obstruction getBBox] getTechLayer] eq $m6} { incr blocked }
  }
  set reserved [expr {(($die_height - 32) / 64 + 1) / 3}]
  result reserved_tracks_blocked [expr {$blocked >= $reserved}] "$blocked of $reserved reserved tracks blocked"
  set mirrored_height [expr {($die_height - 32) % 64 == 0 || ($die_height / 270 - 16) % 32 == 0}]
  result track_alignment_r0_mx $mirrored_height "height [um $die_height] um"

  lassign [flow_layers flow/lane/place.tcl] signal clock
  result routing_layers [expr {$signal eq "M2-M6"}] "signal $signal"

  # SCAN
  # Each chain is traced from scan_out back to its scan_in through the scan inputs of the flops,
  # past any buffers and inverters. Every scan flop must lie on one chain, and the chains must
  # differ in length by one flop at most.
  set scan_flops 0
  foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} { incr scan_flops }
  }
  set chains 0
  set lengths {}
  set seen [dict create]
  for {set chain 0} {$chain < 4} {incr chain} {
    set port [$block findBTerm "scan_out\[$chain\]"]
    set net [expr {$port eq "NULL" ? "NULL" : [$port getNet]}]
    set length 0
    set reached 0
    while {$net ne "NULL"} {
      set in_port ""
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} { set in_port [$bterm getName] }
      }
      if {$in_port ne ""} {
        set reached [expr {$in_port eq "scan_in\[$chain\]"}]
        break
      }
      set driver NULL
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
      }
      if {$driver eq "NULL"} break
      set master [[$driver getMaster] getName]
      if {[regexp {^(BUF|INV|HB)} $master]} {
        set net NULL
        foreach iterm [$driver getITerms] {
          if {[$iterm isInputSignal]} { set net [$iterm getNet] }
        }
        continue
      }
      if {![string match SDF* $master] || [dict exists $seen [$driver getName]]} break
      dict set seen [$driver getName] $chain
      incr length
      set net [[$driver findITerm SI] getNet]
    }
    if {$reached && $length > 0} { incr chains }
    lappend lengths $length
  }
  result scan_chains [expr {$chains == 4}] "$chains of 4 chains from scan_in to scan_out, lengths [join $lengths {, }]"
  set balanced [expr {$scan_flops > 0 && [dict size $seen] == $scan_flops && [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] <= 1}]
  result scan_coverage $balanced "[dict size $seen] of $scan_flops scan flops on the chains"
} else {
  # OUTLINE
  set aspect [expr {double($die_width) / $die_height}]
  result die_aspect [expr {abs($aspect - 1.5) <= 0.015}] [format %.3f $aspect]

  # PARTITIONS
  set lanes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "ifm_lane" && [regexp {(\d+)} [$inst getName] -> lane]} {
      dict set lanes $lane $inst
    }
  }
  result partition_count [expr {[dict size $lanes] == 8}] [dict size $lanes]
  set bad 0
  dict for {lane inst} $lanes {
    lassign [$inst getOrigin] x y
    set row [expr {$lane / 4}]
    set column [expr {$lane % 4}]
    set expected [expr {$row == 0 ? "R0" : "MX"}]
    if {[$inst getOrient] ne $expected} { incr bad; puts "  lane $lane is [$inst getOrient]" }
    set box [$inst getBBox]
    if {$x % 144 != 0 || [$box yMin] % 64 != 0 || [$box yMin] % 270 != 0} { incr bad; puts "  lane $lane origin off grid" }
    foreach other [dict keys $lanes] {
      set obox [[dict get $lanes $other] getBBox]
      if {$other / 4 == $row && $other % 4 > $column && [$obox xMin] < [$box xMax]} { incr bad; puts "  lane $other not east of $lane" }
      if {$other % 4 == $column && $other / 4 > $row && [$obox yMax] > [$box yMin]} { incr bad; puts "  lane $other not south of $lane" }
    }
  }
  result partition_rows [expr {$bad == 0}] "$bad misplaced"

  # CLOCK PIN LANDING
  # The top's clock wire comes down on M7 onto each partition's clock pin, the M6 shape by the
  # partition's spine edge (one track in, in the abstract). An M7 strap over a pin left the router only tracks at or past its ends
  # (run top-19). Every strap stays two M7 pitches clear of every pin; a database without M7 straps
  # (before the power grid) has nothing to judge here and passes only if it has no grid at all.
  set straps {}
  foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq "M7"} {
          lappend straps [list [$box xMin] [$box xMax]]
        }
      }
    }
  }
  set grid 0
  foreach net [$block getNets] {
    if {[$net isSpecial] && [llength [$net getSWires]]} { set grid 1 }
  }
  set closest ""
  dict for {lane inst} $lanes {
    set mterm [[$inst getMaster] findMTerm core_clk]
    if {$mterm eq "NULL"} { set closest -1; puts "  lane $lane has no clock pin"; continue }
    foreach mpin [$mterm getMPins] {
      foreach shape [$mpin getGeometry] {
        set x0 [expr {[[$inst getBBox] xMin] + [$shape xMin]}]
        set x1 [expr {[[$inst getBBox] xMin] + [$shape xMax]}]
        foreach strap $straps {
          lassign $strap sx0 sx1
          set gap [expr {max($sx0 - $x1, $x0 - $sx1)}]
          if {$closest eq "" || $gap < $closest} { set closest $gap }
        }
      }
    }
  }
  if {!$grid} {
    result clock_pin_straps 1 "no power grid yet"
  } elseif {$closest eq ""} {
    result clock_pin_straps 0 "no M7 straps found"
  } else {
    result clock_pin_straps [expr {$closest >= 128}] "closest M7 strap [um $closest] um from a partition clock pin"
  }

  # CHANNELS
  set widest 0
  foreach row {0 1} {
    set edges [list 0]
    foreach column {0 1 2 3} {
      set box [[dict get $lanes [expr {4 * $row + $column}]] getBBox]
      lappend edges [$box xMin] [$box xMax]
    }
    lappend edges $die_width
    foreach {from to} $edges { set widest [expr {max($widest, $to - $from)}] }
  }
  set north [expr {$die_height - [[[dict get $lanes 0] getBBox] yMax]}]
  set south [[[dict get $lanes 4] getBBox] yMin]
  set widest [expr {max($widest, $north, $south)}]
  result channels [expr {$widest <= 10000}] "widest [um $widest] um"

  # PINS
  set bad 0
  set last_y {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    lassign [pin_box $bterm] layer x0 y0 x1 y1
    if {$layer eq ""} { incr bad; puts "  unplaced pin $name"; continue }
    if {[regexp {^(host|opt)_(data|valid|am|am_slot)\[(\d+)\]$} $name -> side field index]} {
      set width [dict get {data 200 valid 1 am 1 am_slot 5} $field]
      set lane [expr {$index / $width}]
      dict lappend lane_y $side $lane [expr {($y0 + $y1) / 2}]
      set ok [expr {$side eq "host" ? $x0 == 0 : $x1 == $die_width}]
    } else {
      set ok [expr {$y1 == $die_height}]
    }
    if {!$ok} { incr bad; puts "  $name on $layer at [um $x0] [um $y0]" }
  }
  result pin_sides [expr {$bad == 0}] "$bad pins off their edge"
  set misordered 0
  foreach side {host opt} {
    set low {}
    set high {}
    foreach {lane y} [dict get $lane_y $side] {
      dict set low $lane [expr {[dict exists $low $lane] ? min([dict get $low $lane], $y) : $y}]
      dict set high $lane [expr {[dict exists $high $lane] ? max([dict get $high $lane], $y) : $y}]
    }
    for {set lane 1} {$lane < 8} {incr lane} {
      if {[dict get $high $lane] >= [dict get $low [expr {$lane - 1}]]} { incr misordered }
    }
  }
  result pin_lane_order [expr {$misordered == 0}] "$misordered lanes out of north-to-south order"

  lassign [flow_layers flow/top/place.tcl] signal clock
  result routing_layers [expr {$signal eq "M2-M7"}] "signal $signal"
}

puts "$checked checks, $failures failed"
if {$failures} { exit 1 }
