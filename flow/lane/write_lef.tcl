source $::env(COMMON_DIR)/platform.tcl
source $::env(LANE_DIR)/grid.tcl
set out $::env(OUT_DIR)
set design $::env(DESIGN)

read_db $out/4_place.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]
set width [$die xMax]
set height [$die yMax]
proc um {nm} { format %.3f [expr {$nm / 1000.0}] }

# PINS
# Pins as placed; the supply pins are the M6 wires of the power grid.
set pins {}
foreach bterm [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getBTerms]] {
  set use [string map {SIGNAL SIGNAL POWER POWER GROUND GROUND CLOCK CLOCK} [$bterm getSigType]]
  foreach iterm [[$bterm getNet] getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK"} { set use CLOCK }
  }
  set shapes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  if {![llength $shapes]} {
    error "pin [$bterm getName] has no shape"
  }
  # A signal pin with several shapes on one layer is written as the first of them, as the final
  # layout draws it (final.tcl): the clock pin's two track shapes and their bar would be an M6 bend.
  # The supply pins are the grid's wires, each its own shape.
  if {$use ni {POWER GROUND}} {
    set kept [dict create]
    foreach shape $shapes {
      if {![dict exists $kept [lindex $shape 0]]} { dict set kept [lindex $shape 0] $shape }
    }
    set shapes [dict values $kept]
  }
  lappend pins [list [$bterm getName] [$bterm getIoType] $use $shapes]
}

# OBSTRUCTIONS
# M1 to M5 are obstructed everywhere but at the pins. On M6 the top's tracks stay open, with the
# spacing that a minimum-width wire of the top needs on either side, and so do the pins.
proc holes_of {layer_name} {
  global pins
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set across [expr {[$layer getSpacing]}]
  set along [$layer getPitch]
  if {[$layer getDirection] eq "HORIZONTAL"} {
    lassign [list $along $across] bloat_x bloat_y
  } else {
    lassign [list $across $along] bloat_x bloat_y
  }
  set holes {}
  foreach pin $pins {
    foreach shape [lindex $pin 3] {
      lassign $shape name x0 y0 x1 y1
      if {$name eq $layer_name} {
        lappend holes [list [expr {$x0 - $bloat_x}] [expr {$y0 - $bloat_y}] [expr {$x1 + $bloat_x}] [expr {$y1 + $bloat_y}]]
      }
    }
  }
  return $holes
}

# The die less the holes, as rectangles: horizontal slabs between hole edges, each cut at the
# holes that cross it, then slabs with the same cuts merged upwards.
proc obstruction {holes} {
  global width height
  set ys [list 0 $height]
  foreach hole $holes {
    lassign $hole x0 y0 x1 y1
    lappend ys [expr {max(0, min($height, $y0))}] [expr {max(0, min($height, $y1))}]
  }
  set ys [lsort -integer -unique $ys]
  set slabs {}
  foreach y0 [lrange $ys 0 end-1] y1 [lrange $ys 1 end] {
    set cuts {}
    foreach hole $holes {
      lassign $hole hx0 hy0 hx1 hy1
      if {$hy0 < $y1 && $hy1 > $y0} { lappend cuts [list [expr {max(0, $hx0)}] [expr {min($width, $hx1)}]] }
    }
    set spans {}
    set x 0
    foreach cut [lsort -integer -index 0 $cuts] {
      lassign $cut cx0 cx1
      if {$cx0 > $x} { lappend spans [list $x $cx0] }
      set x [expr {max($x, $cx1)}]
    }
    if {$x < $width} { lappend spans [list $x $width] }
    lappend slabs [list $y0 $y1 $spans]
  }
  set rects {}
  set open {}
  foreach slab $slabs {
    lassign $slab y0 y1 spans
    set still {}
    foreach span $spans {
      if {[dict exists $open $span]} {
        dict set still $span [dict get $open $span]
      } else {
        dict set still $span $y0
      }
    }
    dict for {span start} $open {
      if {![dict exists $still $span]} { lappend rects [list [lindex $span 0] $start [lindex $span 1] $y0] }
    }
    set open $still
  }
  dict for {span start} $open {
    lappend rects [list [lindex $span 0] $start [lindex $span 1] $height]
  }
  return $rects
}

set reserved {}
for {set k 0} {$k < [m6_track_count $height]} {incr k} {
  if {[m6_kind $k] eq "reserved"} {
    set y [m6_y $k]
    lappend reserved [list -1 [expr {$y - $m6_width / 2 - $m6_width}] [expr {$width + 1}] [expr {$y + $m6_width / 2 + $m6_width}]]
  }
}

# WRITE
set lef [open $out/$design.lef.tmp w]
puts $lef "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;\n"
puts $lef "MACRO $design\n  CLASS BLOCK ;\n  ORIGIN 0 0 ;\n  FOREIGN $design 0 0 ;"
puts $lef "  SIZE [um $width] BY [um $height] ;\n  SYMMETRY X ;"
foreach pin $pins {
  lassign $pin name direction use shapes
  puts $lef "  PIN $name\n    DIRECTION $direction ;\n    USE $use ;"
  if {$use in {POWER GROUND}} { puts $lef "    SHAPE ABUTMENT ;" }
  puts $lef "    PORT"
  foreach shape $shapes {
    lassign $shape layer x0 y0 x1 y1
    puts $lef "      LAYER $layer ;\n        RECT [um $x0] [um $y0] [um $x1] [um $y1] ;"
  }
  puts $lef "    END\n  END $name"
}
# The kit turns USEMINSPACING OBS off, so a router spaces a wire from an obstruction by the
# obstruction's width: from the 96 nm strips between reserved tracks it would keep 72 nm, and no
# top wire would fit on a reserved track. Every M6 shape of the partition is a minimum-width wire,
# so M6 obstructions carry a design-rule width of 0.032 um.
puts $lef "  OBS"
foreach layer {M1 M2 M3 M4 M5 M6} {
  set holes [holes_of $layer]
  if {$layer eq "M6"} {
    lappend holes {*}$reserved
    puts $lef "    LAYER $layer DESIGNRULEWIDTH [um $m6_width] ;"
  } else {
    puts $lef "    LAYER $layer ;"
  }
  foreach rect [obstruction $holes] {
    lassign $rect x0 y0 x1 y1
    puts $lef "      RECT [um $x0] [um $y0] [um $x1] [um $y1] ;"
  }
}
puts $lef "  END\nEND $design\n\nEND LIBRARY"
close $lef

# CHECK
# Read back beside the kit: the size, every pin and no obstruction on a reserved track.
set check [odb::dbDatabase_create]
odb::read_lef $check $tech_lef
set lib [odb::read_lef $check $out/$design.lef.tmp]
if {$lib eq "NULL"} {
  error "$design.lef does not read back"
}
set master [$lib findMaster $design]
if {$master eq "NULL" || [$master getWidth] != $width || [$master getHeight] != $height} {
  error "$design.lef does not read back with the die's size"
}
if {[llength [$master getMTerms]] != [llength $pins]} {
  error "$design.lef has [llength [$master getMTerms]] pins, the block [llength $pins]"
}
foreach obs [$master getObstructions] {
  if {[[$obs getTechLayer] getName] ne "M6"} continue
  if {[$obs getDesignRuleWidth] != $m6_width} {
    error "M6 obstruction [um [$obs yMin]]-[um [$obs yMax]] has design-rule width [$obs getDesignRuleWidth]"
  }
  foreach band $reserved {
    lassign $band - y0 - y1
    if {[$obs yMin] < $y1 - $m6_width && [$obs yMax] > $y0 + $m6_width} {
      error "M6 obstruction [um [$obs yMin]]-[um [$obs yMax]] covers a reserved track"
    }
  }
}
file rename -force $out/$design.lef.tmp $out/$design.lef
