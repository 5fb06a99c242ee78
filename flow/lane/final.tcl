source $::env(COMMON_DIR)/platform.tcl
source $::env(LANE_DIR)/grid.tcl
set_thread_count $::env(THREADS)
set out $::env(OUT_DIR)
set reports $out/reports

read_db $out/6_eco_slew.odb
set block [ord::get_db_block]

# CLOCK PIN
# The clock pin is two M6 track shapes joined by a 32 nm bar (pins.tcl), so that the partition's
# router lands its via on the inner one, which the pin lists first. Sign-off's deck reads pin shapes
# as metal, and the bar is an M6 bend (M6.AUX.3) and under M6's 44 nm horizontal width (M6.W.5):
# top-21's sign-off DRC found both at the partition's clock pins, in the windows that it drew. The
# pin's outline, one 96 nm rectangle, joined to the router's 32 nm wire is no rectangle either
# (Rect_Only in sign-off's routing check, run lane-29's first attempt). The final layout and the
# abstract (write_lef.tcl) therefore draw a signal pin with several shapes on one layer as its first
# shape alone: the inner track shape, which the wires of both levels land on.
set trimmed 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    set kept [dict create]
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      if {![dict exists $kept $layer]} {
        dict set kept $layer [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    if {[dict size $kept] == [llength [$bpin getBoxes]]} continue
    set status [$bpin getPlacementStatus]
    odb::dbBPin_destroy $bpin
    set trimmed_pin [odb::dbBPin_create $bterm]
    dict for {layer box} $kept {
      odb::dbBox_create $trimmed_pin $layer {*}$box
    }
    $trimmed_pin setPlacementStatus $status
    incr trimmed
  }
}
puts "pins drawn as their first shape on each layer: $trimmed"

# VIEWS
# The database and DEF are written before extraction, which drops the router's patches.
set physical [concat [lmap vt $flow_vts { cell_name TAPCELL $vt }] \
  [lmap vt $flow_vts { cell_name FILLER $vt }] [lmap vt $flow_vts { cell_name FILLERxp5 $vt }]]
write_db $out/6_final.odb.tmp
write_def $out/6_final.def
write_verilog -remove_cells $physical $out/6_final.v

# ROUTES BY LAYER
# Read back from the DEF: each net's wire segments (layer and two points) and vias (lower layer
# and point).
proc def_routes {file} {
  set routes [dict create]
  set net ""
  set in_nets 0
  set stream [open $file]
  while {[gets $stream line] >= 0} {
    if {[string match "NETS *" $line]} { set in_nets 1; continue }
    if {!$in_nets} continue
    if {[string match "END NETS*" $line]} break
    if {[regexp {^\s*- (\S+)} $line -> name]} { set net $name }
    if {![regexp {(?:ROUTED|NEW) (M\d) (.*)$} $line -> layer rest]} continue
    set points [regexp -all -inline {\( (\S+) (\S+)(?: \S+)? \)} $rest]
    set x ""
    set y ""
    set previous {}
    foreach {- px py} $points {
      if {$px ne "*"} { set x $px }
      if {$py ne "*"} { set y $py }
      if {[llength $previous]} {
        dict lappend routes $net [list wire $layer {*}$previous $x $y]
      }
      set previous [list $x $y]
    }
    if {[regexp {\)\s+(\w+)\s*$} $rest -> via] && [llength $points] == 3} {
      dict lappend routes $net [list via $layer $x $y $x $y]
    }
  }
  close $stream
  return $routes
}
set routes [def_routes $out/6_final.def]

# RESERVED TRACKS
# No wire or via of the partition may touch one of the top's M6 tracks.
set die_height [[$block getDieArea] yMax]
set reserved {}
for {set k 0} {$k < [m6_track_count $die_height]} {incr k} {
  if {[m6_kind $k] eq "reserved"} {
    lappend reserved [m6_y $k]
  }
}
set touching {}
dict for {net shapes} $routes {
  foreach shape $shapes {
    lassign $shape kind layer x0 y0 x1 y1
    if {!(($kind eq "wire" && $layer eq "M6") || ($kind eq "via" && $layer in {M5 M6}))} continue
    foreach y $reserved {
      if {abs($y0 - $y) < $m6_width + 27 || abs($y1 - $y) < $m6_width + 27} { lappend touching $net }
    }
  }
}
set touching [lsort -unique $touching]
set stream [open $reports/6_final_reserved_tracks.rpt w]
puts $stream "[llength $touching] nets with M6 wires or vias on reserved tracks: [lrange $touching 0 19]"
close $stream

# CLOCK TRUNKS
# Every clock net that drives a clock buffer or a clock gate is a trunk, and must lie on M5 and M6
# but for the via stacks down to its pins. Wire length by layer, each trunk and in all.
set all_trunks [dict create]
set trunks 0
set stream [open $reports/6_final_clock_trunks.rpt w]
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || ![dict exists $routes [$net getName]]} continue
  set trunk 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [regexp {^(BUF|INV|CKINV|ICG)} [[[$iterm getInst] getMaster] getName]]} { set trunk 1 }
  }
  if {!$trunk} continue
  incr trunks
  set lengths [dict create]
  foreach shape [dict get $routes [$net getName]] {
    lassign $shape kind layer x0 y0 x1 y1
    if {$kind ne "wire"} continue
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    dict incr lengths $layer $length
    dict incr all_trunks $layer $length
  }
  puts $stream "[$net getName] [join [lmap {layer length} $lengths { format %s=%.2f $layer [expr {$length / 1000.0}] }]]"
}
puts $stream "all $trunks trunks (um): [join [lmap {layer length} $all_trunks { format %s=%.1f $layer [expr {$length / 1000.0}] }]]"
close $stream

# PARASITICS
# The kit has one set of extraction rules, for every corner.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out/6_final.spef

file rename -force $out/6_final.odb.tmp $out/6_final.odb
