source scripts/check_results.tcl
set check_key reserved_tracks
need_file $::env(DB)
read_db $::env(DB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set m6 [$tech findLayer M6]
source flow/lane/grid.tcl

# RESERVED TRACKS
set die_height [[$block getDieArea] dy]
set reserved {}
for {set k 0} {$k < [m6_track_count $die_height]} {incr k} {
  if {[m6_kind $k] eq "reserved"} { lappend reserved [m6_y $k] }
}
if {[llength $reserved] == 0} {
  puts "FAIL no reserved M6 track in a die of height $die_height"
  exit 1
}

# PLANTED FAULT
# BREAK=power_wire adds a VDD wire on a reserved track, in memory.
if {[planted]} {
  if {$::env(BREAK) ne "power_wire"} { error "unknown fault $::env(BREAK)" }
  set y [lindex $reserved [expr {[llength $reserved] / 2}]]
  set x [expr {[[$block getDieArea] dx] / 2}]
  set swire [odb::dbSWire_create [$block findNet VDD] ROUTED]
  odb::dbSBox_create $swire $m6 $x [expr {$y - 16}] [expr {$x + 2000}] [expr {$y + 16}] STRIPE
  puts "planting fault: a 2 um VDD wire on the reserved M6 track at y [expr {$y / 1000.0}] um"
}

# A shape takes a reserved track when it comes closer to the track's centre line than half the
# top's 32 nm wire plus the M6 spacing that the shape's width needs (32 nm, 72 nm above 32 nm).
set hits [dict create]
proc check_box {kind owner x0 y0 x1 y1} {
  global reserved hits
  set width [expr {min($x1 - $x0, $y1 - $y0)}]
  set reach [expr {16 + ($width > 32 ? 72 : 32)}]
  foreach y $reserved {
    if {$y1 > $y - $reach && $y0 < $y + $reach} {
      dict lappend hits $kind "$owner at [expr {$y / 1000.0}]"
      return
    }
  }
}

proc via_boxes {via x y kind owner} {
  global m6
  if {$via eq "NULL"} return
  foreach box [$via getBoxes] {
    if {[$box getTechLayer] eq $m6} {
      check_box $kind $owner [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]
    }
  }
}

# SHAPES
# Signal and clock wires, with the M6 enclosures of their vias.
set routed 0
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  incr routed
  set paths [odb::dbWirePathItr]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} { set via [$shape getVia] }
        lassign [$shape getViaXY] x y
        via_boxes $via $x $y wire [$net getName]
      } elseif {[$shape getTechLayer] eq $m6} {
        check_box wire [$net getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
      }
    }
  }
}

# power wires and their vias
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        set via [$sbox getTechVia]
        if {$via eq "NULL"} { set via [$sbox getBlockVia] }
        lassign [$sbox getViaXY] x y
        via_boxes $via $x $y power [$net getName]
      } elseif {[$sbox getTechLayer] eq $m6} {
        check_box power [$net getName] [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]
      }
    }
  }
}

# pins
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box getTechLayer] eq $m6} {
        check_box pin [$bterm getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      }
    }
  }
}

# Cell and macro shapes, for masters that draw on M6 at all.
set drawn_m6 [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![dict exists $drawn_m6 [$master getName]]} {
    set found 0
    foreach obstruction [$master getObstructions] {
      if {[$obstruction getTechLayer] eq $m6} { set found 1 }
    }
    foreach mterm [$master getMTerms] {
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          if {[$box getTechLayer] eq $m6} { set found 1 }
        }
      }
    }
    dict set drawn_m6 [$master getName] $found
  }
  if {![dict get $drawn_m6 [$master getName]]} continue
  set transform [odb::dbTransform [$inst getOrient] [$inst getOrigin]]
  foreach obstruction [$master getObstructions] {
    if {[$obstruction getTechLayer] ne $m6} continue
    set rect [$obstruction getBox]
    $transform apply $rect
    check_box cell [$inst getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]
  }
}

# RESULTS
puts "[llength $reserved] reserved M6 tracks (k mod 3 = 2, y = 16 + 64k nm); $routed nets with wires"
foreach kind {wire power pin cell} {
  set found [expr {[dict exists $hits $kind] ? [dict get $hits $kind] : {}}]
  if {$kind eq "wire" && $routed == 0} {
    result clear_wire 0 "no net has wires: a database before routing"
    continue
  }
  result "clear_$kind" [expr {[llength $found] == 0}] "[llength $found] shapes on reserved tracks [lrange $found 0 4]"
}
finish
