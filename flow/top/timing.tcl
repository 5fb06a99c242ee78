source $::env(COMMON_DIR)/platform.tcl
source $::env(COMMON_DIR)/sdc.tcl
set_thread_count $::env(THREADS)
set out $::env(OUT_DIR)
set reports $out/reports
set stage $::env(STAGE)
set mode $::env(MODE)
set corner $::env(CORNER)

# One mode and one corner a session, as sign-off times them. Reports timed by the partition's
# views are named apart from those timed by its budgets.
source $::env(COMMON_DIR)/libraries.tcl
set lane_liberty [expr {$corner eq "slow" ? $::env(LANE_LIB_SLOW) : $::env(LANE_LIB_FAST)}]
set name ${stage}_${mode}_$corner
if {$lane_liberty ne ""} {
  read_liberty $lane_liberty
  append name _views
}
read_db $out/$stage.odb
source $::env(COMMON_DIR)/rc.tcl
source $::env(TOP_DIR)/layer_rc.tcl
set_wire_rc -signal -layers {M4 M5}
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
} else {
  estimate_parasitics -placement
}
set ::clock_tree_built 1
read_sdc_checked constraints/ifm_top.$mode.sdc
source $::env(TOP_DIR)/partition_budgets.tcl
source $::env(TOP_DIR)/partition_clock.tcl
reference_partition_budgets
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# SLACK
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 1 > $reports/${name}_setup.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 1 > $reports/${name}_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${name}_electrical.rpt

# CLOCKS
# Clock slew at every pin of the trees. Late arrivals at this corner: the registers of each clock, and the partitions' clock pins, whose
# registers follow by the partition's insertion delay.
# A clock gate whose test enable is held at 1 passes no rising edge in OpenSTA: in shift the
# registers behind it have no arrival, and are counted apart.
set arrivals [dict create]
set unclocked 0
set slew 0.0
foreach pin [all_registers -clock_pins] {
  if {[get_property [get_cells -of_objects $pin] ref_name] eq "ifm_lane"} continue
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
    incr unclocked
    continue
  }
  dict lappend arrivals [get_full_name [get_property $pin clocks]] $arrival
  set slew [expr {max($slew, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
}
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isSequential]} continue
    set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    if {$pin eq ""} continue
    set slew [expr {max($slew, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  }
}
set lane_arrivals {}
foreach pin [get_pins -of_objects [get_cells -filter "ref_name == ifm_lane" *] -filter "name == core_clk"] {
  lappend lane_arrivals [get_property $pin arrival_max_rise]
  set slew [expr {max($slew, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
}

# Partition pins have no Liberty before the views: their violations are counted apart.
set electrical [open $reports/${name}_electrical.rpt]
set text [read $electrical]
close $electrical
set slew_violations [regexp -all -line {VIOLATED} $text]
set lane_violations [regexp -all -line {^u_lane\d+/\S+\s.*VIOLATED} $text]

set summary [open $reports/${name}_summary.rpt w]
puts $summary [format "setup_wns_ps %.1f" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $summary [format "setup_tns_ps %.1f" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $summary [format "hold_wns_ps %.1f" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
puts $summary [format "hold_tns_ps %.1f" [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
puts $summary "electrical_violations $slew_violations"
puts $summary "electrical_violations_partition_pins $lane_violations"
puts $summary "registers_without_clock_arrival $unclocked"
dict for {clock times} $arrivals {
  puts $summary [format "${clock}_insertion_ps %.1f" [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]]
  puts $summary [format "${clock}_skew_ps %.1f" [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]]
}
set core_times [dict get $arrivals core_clk]
set lane_pins_mean [expr {[tcl::mathop::+ {*}$lane_arrivals] / [llength $lane_arrivals]}]
puts $summary [format "partition_pin_arrival_ps %.1f" $lane_pins_mean]
puts $summary [format "partition_pin_spread_ps %.1f" \
  [expr {[tcl::mathfunc::max {*}$lane_arrivals] - [tcl::mathfunc::min {*}$lane_arrivals]}]]
set lane_latency $::env(TOP_PARTITION_INSERTION_[string toupper $corner])
puts $summary [format "partition_insertion_ps %.1f" $lane_latency]
puts $summary [format "partition_register_offset_ps %.1f" \
  [expr {$lane_pins_mean + $lane_latency - [tcl::mathop::+ {*}$core_times] / [llength $core_times]}]]
puts $summary [format "clock_slew_max_ps %.1f" $slew]
close $summary
