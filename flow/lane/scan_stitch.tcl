# Sourced by place.tcl after global placement, with scan_flops from scan_swap.tcl.

# SCAN CHAINS
# Four chains of equal length, each over a quarter of the flops taken from west to east. Within
# its strip a chain runs north from the spine edge, where its pins are, in bands of ten rows, west
# to east and back in turn. Each chain inverts at every flop, since SDFH has QN only.
set chain_count 4
set band_height [expr {10 * $row_height}]
set scan_buffer [$db findMaster [cell_name BUFx2 [lindex $flow_vts 0]]]
set scan_en_net [[$block findBTerm scan_en] getNet]

set by_x [lsort -integer -index 0 [lmap flop $scan_flops {
  list [lindex [$flop getLocation] 0] $flop
}]]
set per_chain [expr {double([llength $by_x]) / $chain_count}]

for {set chain 0} {$chain < $chain_count} {incr chain} {
  set first [expr {round($chain * $per_chain)}]
  set last [expr {round(($chain + 1) * $per_chain) - 1}]
  set keyed {}
  foreach entry [lrange $by_x $first $last] {
    set flop [lindex $entry 1]
    lassign [$flop getLocation] x y
    set band [expr {($y - $core_y0) / $band_height}]
    lappend keyed [list $band [expr {$band % 2 ? -$x : $x}] $flop]
  }
  set order [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }]

  # scan in
  set in_port [$block findBTerm "scan_in\[$chain\]"]
  set in_net [$in_port getNet]
  set in_buffer [odb::dbInst_create $block $scan_buffer scan_in_buffer_$chain]
  set chain_net [odb::dbNet_create $block scan_chain_${chain}_in]
  [$in_buffer findITerm A] connect $in_net
  [$in_buffer findITerm Y] connect $chain_net
  set pin_box [[lindex [$in_port getBPins] 0] getBBox]
  $in_buffer setLocation [$pin_box xMin] $core_y0
  $in_buffer setPlacementStatus PLACED

  # flops
  foreach flop $order {
    [$flop findITerm SI] connect $chain_net
    [$flop findITerm SE] connect $scan_en_net
    set chain_net [[$flop findITerm QN] getNet]
    if {$chain_net eq "NULL"} {
      set chain_net [odb::dbNet_create $block scan_chain_${chain}_[$flop getId]]
      [$flop findITerm QN] connect $chain_net
    }
  }

  # scan out
  # The RTL ties the pin low: the pin leaves the tie's net, and ties left driving nothing go.
  set out_port [$block findBTerm "scan_out\[$chain\]"]
  set tie_net [$out_port getNet]
  $out_port disconnect
  set out_net [odb::dbNet_create $block scan_chain_${chain}_out]
  $out_port connect $out_net
  set loads 0
  foreach iterm [$tie_net getITerms] {
    if {[$iterm isInputSignal]} { incr loads }
  }
  if {!$loads && ![llength [$tie_net getBTerms]]} {
    foreach iterm [$tie_net getITerms] {
      odb::dbInst_destroy [$iterm getInst]
    }
    odb::dbNet_destroy $tie_net
  }
  set out_buffer [odb::dbInst_create $block $scan_buffer scan_out_buffer_$chain]
  [$out_buffer findITerm A] connect $chain_net
  [$out_buffer findITerm Y] connect $out_net
  set pin_box [[lindex [$out_port getBPins] 0] getBBox]
  $out_buffer setLocation [$pin_box xMin] $core_y0
  $out_buffer setPlacementStatus PLACED
  puts "scan chain $chain: [llength $order] flops"
}
global_connect
