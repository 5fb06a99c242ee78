source $::env(COMMON_DIR)/platform.tcl
set_thread_count $::env(THREADS)
set out $::env(OUT_DIR)
set reports $out/reports
file mkdir $reports

# VIEWS
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_lef $::env(LANE_LEF)
read_verilog $out/1_synth.v
link_design ifm_top

set db [ord::get_db]
set block [ord::get_db_block]
proc um {nm} { expr {$nm / 1000.0} }
proc nm {um} { expr {round($um * 1000)} }

foreach lib [$db getLibs] {
  if {[$lib findSite $site] ne "NULL"} { set site_master [$lib findSite $site] }
}
set row_height [$site_master getHeight]
set site_width [$site_master getWidth]

# PARTITIONS
# Lane h is the copy whose host_valid pin carries host_valid[h].
set lanes [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "ifm_lane"} continue
  set port [lindex [[[$inst findITerm host_valid] getNet] getBTerms] 0]
  if {$port eq "" || ![regexp {^host_valid\[(\d+)\]$} [$port getName] -> lane]} {
    error "[$inst getName]: host_valid does not come from a host_valid port"
  }
  dict set lanes $lane $inst
}
if {[dict size $lanes] != 8} {
  error "found [dict size $lanes] copies of ifm_lane, not 8"
}
set lane_master [$db findMaster ifm_lane]
set lane_width [$lane_master getWidth]
set lane_height [$lane_master getHeight]

# GRIDS
# Column origins sit on the common grid of the M3 and M5 tracks (0.144 um), so
# that every copy's spine-edge pins land on the top's tracks.
set column_grid 144
set m6_offset 16
set m6_pitch 64
set channel_limit [nm $::env(TOP_CHANNEL_LIMIT)]
set edge_least [nm $::env(TOP_EDGE_LEAST)]

# A row origin must put the partition's rows on the top's rows and its M6
# tracks on the top's M6 tracks. R0 keeps local y, MX maps it to
# origin + height - y; the origins that fit repeat every 8.64 um.
proc row_origins {orient low high} {
  global row_height m6_offset m6_pitch lane_height
  set found {}
  set start [expr {$orient eq "R0" ? 0 : -$lane_height % $row_height}]
  for {set y $start} {$y <= $high} {incr y $row_height} {
    if {$orient eq "R0"} {
      set fits [expr {$y % $m6_pitch == 0}]
    } else {
      set fits [expr {($y + $lane_height - 2 * $m6_offset) % $m6_pitch == 0}]
    }
    if {$fits && $y >= $low} { lappend found $y }
  }
  return $found
}

# DIE
# Four columns and five equal channels across, and the specification's 3:2
# outline. Of the row origins that leave both edge channels within their
# limits, the pair with the widest spine wins, then the more even channels.
set channel_x [expr {$channel_limit / $column_grid * $column_grid}]
set pitch_x [expr {($lane_width + $channel_x + $column_grid - 1) / $column_grid * $column_grid}]
set die_width [expr {2 * $channel_x + 3 * $pitch_x + $lane_width}]
set die_height [expr {round($die_width / $::env(TOP_ASPECT))}]

set best ""
foreach south_y [row_origins MX $edge_least $channel_limit] {
  foreach north_y [row_origins R0 [expr {$die_height - $lane_height - $channel_limit}] \
      [expr {$die_height - $lane_height - $edge_least}]] {
    set spine [expr {$north_y - $south_y - $lane_height}]
    set uneven [expr {abs($south_y - ($die_height - $north_y - $lane_height))}]
    if {$best eq "" || $spine > [lindex $best 0] || ($spine == [lindex $best 0] && $uneven < [lindex $best 1])} {
      set best [list $spine $uneven $south_y $north_y]
    }
  }
}
if {$best eq ""} {
  error "no pair of row origins fits the grids with edge channels of [um $edge_least] to [um $channel_limit] um"
}
lassign $best spine_height - south_y north_y
set north_channel [expr {$die_height - $north_y - $lane_height}]

set core_margin_x [expr {20 * $site_width}]
set core_margin_y [expr {4 * $row_height}]
initialize_floorplan -site $site \
  -die_area [list 0 0 [um $die_width] [um $die_height]] \
  -core_area [list [um $core_margin_x] [um $core_margin_y] \
    [um [expr {$die_width - $core_margin_x}]] [um [expr {$die_height - $core_margin_y}]]]

# TRACKS
# The common tracks leave M6 to each level. The top keeps every M6 track; over
# a partition its abstract leaves only the reserved ones open.
source $::env(COMMON_DIR)/tracks.tcl
make_tracks M6 -x_offset 0.012 -x_pitch 0.048 -y_offset [um $m6_offset] -y_pitch [um $m6_pitch]

# PARTITION PLACEMENT
# Lane h sits at row h/4 (row 0 north) and column h mod 4. The south row is
# mirrored so that every spine edge faces the spine.
dict for {lane inst} $lanes {
  set x [expr {$channel_x + $lane % 4 * $pitch_x}]
  if {$lane < 4} {
    lassign [list $north_y R0] y orient
  } else {
    lassign [list $south_y MX] y orient
  }
  place_macro -macro_name [$inst getName] -location [list [um $x] [um $y]] -orientation $orient -exact
  $inst setPlacementStatus FIRM
}

# ROWS AND TAPS
# Rows stop 1.08 um short of a partition's sides and 0.54 um short of its
# spine edge, which keeps cells off the partitions' edge pins.
tapcell -distance $tap_distance \
  -tapcell_master [cell_name TAPCELL [lindex $flow_vts 0]] \
  -endcap_master [cell_name TAPCELL [lindex $flow_vts 0]] \
  -halo_width_x 1.08 -halo_width_y 0.54

# TOP PINS
# Host lanes on the west edge and optical lanes on the east, in lane order with
# lane 0 at the north, all within the spine's height: a wire to a far column
# then runs along the spine, where repeaters can stand, and turns into the
# channel beside its partition, rather than crossing the partitions, which leave
# the top only the reserved M6 tracks. The placer orders pins within a lane's band.
proc bits_of_lane {pattern lane} {
  set names {}
  foreach port [get_ports $pattern] {
    set name [get_full_name $port]
    regexp {^(\w+)\[(\d+)\]$} $name -> bus index
    set width [expr {$bus in {host_data opt_data} ? 200 : $bus eq "opt_am_slot" ? 5 : 1}]
    if {$index / $width == $lane} { lappend names $name }
  }
  return [lsort -dictionary $names]
}

set band_margin [nm 1.0]
set band_top [expr {$north_y - $band_margin}]
set band_length [expr {($spine_height - 2 * $band_margin) / 8}]
proc spine_band {edge lane} {
  global band_top band_length
  set top [expr {$band_top - $lane * $band_length}]
  return "$edge:[um [expr {$top - $band_length}]]-[um $top]"
}

foreach lane [lsort -integer [dict keys $lanes]] {
  set_io_pin_constraint -pin_names [bits_of_lane {host_*} $lane] -region [spine_band left $lane]
  set_io_pin_constraint -pin_names [bits_of_lane {opt_*} $lane] -region [spine_band right $lane]
}

# The clock enters at the middle of the north edge on an M7 track, the trunk
# layer; the other north pins keep 5 um away from it.
set clock_x [expr {($die_width / 2 - 16) / 64 * 64 + 16}]
place_pin -pin_name core_clk -layer M7 -location [list [um $clock_x] [um $die_height]] \
  -pin_size {0.032 0.4} -force_to_die_boundary

set north [lmap port [get_ports {ring_* core_rst_n status_* scan_*}] { get_full_name $port }]
set_io_pin_constraint -pin_names $north -region top:*
place_pins -hor_layers {M4 M6} -ver_layers {M5 M7} -min_distance 2 -min_distance_in_tracks \
  -exclude bottom:* -exclude top:[um [expr {$clock_x - [nm 5.0]}]]-[um [expr {$clock_x + [nm 5.0]}]]

# ALIGNMENT CHECK
# Every M3, M5 and M6 shape of every copy, supply wires included, must lie on
# one of the top's tracks of its layer.
set report [open $reports/2_floorplan_alignment.rpt w]
set misses 0
foreach layer_name {M3 M5 M6} {
  set layer [[$db getTech] findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
  set on_track [dict create]
  foreach track [expr {$horizontal ? [$grid getGridY] : [$grid getGridX]}] {
    dict set on_track $track 1
  }
  dict for {lane inst} $lanes {
    set box [$inst getBBox]
    set flip_x [expr {[$inst getOrient] in {MY R180}}]
    set flip_y [expr {[$inst getOrient] in {MX R180}}]
    set checked 0
    set missed 0
    foreach mterm [$lane_master getMTerms] {
      foreach mpin [$mterm getMPins] {
        foreach shape [$mpin getGeometry] {
          if {[[$shape getTechLayer] getName] ne $layer_name} continue
          # Only shapes on the partition's edge are reached from the top.
          if {[$shape xMin] > 0 && [$shape yMin] > 0 && [$shape xMax] < [$lane_master getWidth] \
              && [$shape yMax] < [$lane_master getHeight]} continue
          if {$horizontal} {
            set local [expr {([$shape yMin] + [$shape yMax]) / 2}]
            set centre [expr {$flip_y ? [$box yMax] - $local : [$box yMin] + $local}]
          } else {
            set local [expr {([$shape xMin] + [$shape xMax]) / 2}]
            set centre [expr {$flip_x ? [$box xMax] - $local : [$box xMin] + $local}]
          }
          incr checked
          if {![dict exists $on_track $centre]} { incr missed }
        }
      }
    }
    puts $report [format "%-3s lane %d %-3s %5d shapes, %d off the top's tracks" \
      $layer_name $lane [$inst getOrient] $checked $missed]
    incr misses $missed
  }
}
close $report
if {$misses > 0} {
  error "$misses partition pin shapes are off the top's tracks"
}

# REPORT
set report [open $reports/2_floorplan.rpt w]
puts $report [format "die %.3f x %.3f um, aspect %.3f" [um $die_width] [um $die_height] \
  [expr {double($die_width) / $die_height}]]
puts $report [format "partition %.3f x %.3f um" [um $lane_width] [um $lane_height]]
puts $report [format "column channels %.3f um" [um $channel_x]]
puts $report [format "south channel %.3f um, spine %.3f um, north channel %.3f um" \
  [um $south_y] [um $spine_height] [um $north_channel]]
dict for {lane inst} $lanes {
  set box [$inst getBBox]
  puts $report [format "lane %d %-10s %-3s at %.3f %.3f" $lane [$inst getName] [$inst getOrient] \
    [um [$box xMin]] [um [$box yMin]]]
}
close $report

write_db $out/2_floorplan.odb
