source $::env(COMMON_DIR)/platform.tcl
source $::env(COMMON_DIR)/sdc.tcl
set_thread_count $::env(THREADS)
set out $::env(OUT_DIR)
set reports $out/reports
set stage $::env(STAGE)
set mode $::env(MODE)
set corner $::env(CORNER)
set name ${stage}_${mode}_$corner

# One mode and one corner a session, as sign-off times them.
source $::env(COMMON_DIR)/libraries.tcl
read_db $out/$stage.odb
source $::env(COMMON_DIR)/rc.tcl
# SPEF names the parasitics without their ending: one file a corner, or one for all.
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  if {[file exists $::env(SPEF)_$corner.spef]} {
    read_spef $::env(SPEF)_$corner.spef
  } else {
    read_spef $::env(SPEF).spef
  }
} else {
  estimate_parasitics -placement
}
set ::clock_tree_built 1
read_sdc_checked constraints/ifm_lane.$mode.sdc
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# SLACK
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 1 > $reports/${name}_setup.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 1 > $reports/${name}_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${name}_electrical.rpt

# CLOCKS
# Arrivals at the flops' clock pins and at the SRAMs', late at this corner.
set flops {}
set srams {}
set slew 0.0
foreach pin [all_registers -clock_pins] {
  set cell [get_property [get_cells -of_objects $pin] ref_name]
  if {[string match ICG* $cell]} continue
  set arrival [get_property $pin arrival_max_rise]
  if {[string match fakeregfile* $cell]} {
    lappend srams $arrival
  } else {
    lappend flops $arrival
  }
  set slew [expr {max($slew, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
}
set mean [expr {[tcl::mathop::+ {*}$flops] / [llength $flops]}]
set sram_mean [expr {[llength $srams] ? [tcl::mathop::+ {*}$srams] / [llength $srams] : $mean}]

set electrical [open $reports/${name}_electrical.rpt]
set slew_violations [regexp -all -line {VIOLATED} [read $electrical]]
close $electrical

set summary [open $reports/${name}_summary.rpt w]
puts $summary [format "setup_wns_ps %.1f" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $summary [format "setup_tns_ps %.1f" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $summary [format "hold_wns_ps %.1f" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
puts $summary [format "hold_tns_ps %.1f" [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
puts $summary "electrical_violations $slew_violations"
if {$mode eq "func"} {
  puts $summary [format "clock_insertion_ps %.1f" $mean]
  puts $summary [format "clock_skew_ps %.1f" [expr {[tcl::mathfunc::max {*}$flops] - [tcl::mathfunc::min {*}$flops]}]]
  puts $summary [format "sram_clock_ahead_ps %.1f" [expr {$mean - $sram_mean}]]
  puts $summary [format "clock_slew_max_ps %.1f" $slew]
}
close $summary
