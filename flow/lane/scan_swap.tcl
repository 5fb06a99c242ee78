# Sourced by place.tcl before global placement.

# SCAN FLOPS
# SDFH is DFFHQN with a scan mux ahead of D, and like it has QN only, so each flop is replaced in
# place under its own name with D, CLK and QN kept. SE and SI stay open until the chains are
# stitched after global placement.
set db [ord::get_db]
set block [ord::get_db_block]
set scan_flops {}
foreach inst [$block getInsts] {
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive vt]} continue
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  if {$scan_master eq "NULL"} {
    error "no scan flop for [[$inst getMaster] getName]"
  }
  set name [$inst getName]
  set module [$inst getModule]
  set location [$inst getLocation]
  set orient [$inst getOrient]
  set status [$inst getPlacementStatus]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  set flop [odb::dbInst_create $block $scan_master $name 0 $module]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$flop findITerm $pin] connect $net
    }
  }
  $flop setOrient $orient
  $flop setLocation {*}$location
  $flop setPlacementStatus $status
  lappend scan_flops $flop
}

add_global_connection -net $power_net -pin_pattern {^VDD$} -power
add_global_connection -net $ground_net -pin_pattern {^VSS$} -ground
global_connect
puts "scan flops swapped in: [llength $scan_flops]"
