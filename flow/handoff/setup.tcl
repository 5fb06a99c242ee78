set handoff_dir [file dirname [file normalize [info script]]]

# TIMING
# The long-life derates (5% on-chip variation and 5% aging, 15% late and 10% early on the
# register file) and the 80 ps data and 50 ps clock transition limits, once the design is linked.
# Read the cell libraries first: longlife.tcl stops a session whose time unit is not 1 ps.
# The top's views are written for these derates: a session derates their clock-to-output arcs
# as a cell's, by 1.10 late, and their setup and hold arcs carry the derates already.
source [file join $handoff_dir ifm_top longlife.tcl]

# ROUTING
# In OpenROAD with a block loaded, the top or a partition. The top routes signals and clocks on M2
# to M7 and leaves M8 and M9 to the supply grid, and a partition routes on M2 to M6. Over each
# partition the top routes only on the partition's reserved M6 tracks, every third track
# (16 + 64k nm from the partition's edge with k mod 3 = 2), which its LEF leaves open. The global
# router merges a block's obstructions into one rectangle and sees none of them:
# open_partition_tracks before global routing, close_partition_tracks before detailed routing.
if {[info commands ::ord::get_db_block] ne "" && [ord::get_db_block] ne "NULL"} {
  set level [expr {[[ord::get_db_block] getName] eq "ifm_lane" ? "ifm_lane" : "ifm_top"}]
  set ::signal_layers [dict get {ifm_lane M2-M6 ifm_top M2-M7} $level]
  if {$level eq "ifm_top"} {
    source [file join $handoff_dir partition_tracks.tcl]
  }

  # CLOCK TRUNKS
  # Trunks, the clock nets above the last buffer level, keep to M5 and M6 in a partition and to M6
  # and M7 at the top. Call trunks_before_detailed_route after each global route (at the top after
  # close_partition_tracks), and trunks_before_global_route before the next one. The global router
  # holds only the trunks to the clock layers, but its layer assignment still drops a trunk to the
  # layer of a pin, so their guides move onto the pair afterwards and only the via stacks down to
  # the pins stay below it. The detailed router needs the signal layers for clocks too, or it
  # finds no way down to some clock pins (DRT-0255).
  set ::trunk_layers [dict get {ifm_lane M5-M6 ifm_top M6-M7} $level]
  set ::trunk_guide_layers [dict get {ifm_lane {M6 M5} ifm_top {M6 M7}} $level]
  source [file join $handoff_dir trunk_guides.tcl]

  proc trunks_before_global_route {} {
    set_routing_layers -signal $::signal_layers -clock $::trunk_layers
  }

  proc trunks_before_detailed_route {} {
    move_trunk_guides {*}$::trunk_guide_layers
    set_routing_layers -signal $::signal_layers -clock $::signal_layers
  }

  trunks_before_global_route
}
