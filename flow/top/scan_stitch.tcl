# SCAN CHAINS
# Two chains on each clock, so that no chain crosses between them: 32 and 33 on core_clk, 34 and 35
# on ring_clk. A domain's flops are split at the median x into a west and an east strip, and the
# chain whose scan_in pin lies further west takes the west strip. Within its strip a chain runs
# from the north edge, where its pins are, southwards in bands of ten rows, starting on the side of
# its scan_in pin and turning at each band. Each chain inverts at every flop, since SDFH has QN
# only.
set chains {core_clk {32 33} ring_clk {34 35}}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set band_height [expr {10 * $row_height}]
set core [$block getCoreArea]
set scan_buffer [$db findMaster [cell_name BUFx2 [lindex $flow_vts 0]]]
set scan_en_net [[$block findBTerm scan_en] getNet]

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} { return $iterm }
  }
  return NULL
}

# The clock port behind a flop, through clock gates and buffers.
proc clock_port {flop} {
  set net [[$flop findITerm CLK] getNet]
  while {$net ne "NULL"} {
    set ports [$net getBTerms]
    if {[llength $ports]} { return [[lindex $ports 0] getName] }
    set driver [net_driver $net]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      break
    }
  }
  return ""
}

# A cell near a north-edge pin, inside the core.
proc place_at_pin {inst port} {
  global core row_height
  set box [[lindex [$port getBPins] 0] getBBox]
  set x [expr {min(max([$box xMin], [$core xMin]), [$core xMax] - [[$inst getMaster] getWidth])}]
  $inst setLocation $x [expr {[$core yMax] - $row_height}]
  $inst setPlacementStatus PLACED
}

# SYNCHRONIZERS
# The two-stage synchronizers of sync_bit and sync_reset are the only registers named stage. Each
# goes into its chain as one unit, first stage then second, so that a first stage feeds only its
# own second stage; and no unit ends a chain, where the first stage or the synchronized output
# would also drive the scan output.
set units [dict create]
foreach flop $scan_flops {
  set name [string map {\\ {}} [$flop getName]]
  if {[regexp {^(.*)\.stage\[(\d+)\]\$} $name -> synchronizer stage]} {
    dict set units $synchronizer $stage $flop
  } else {
    dict set units $name 0 $flop
  }
}
set synchronizers 0
dict for {key stages} $units {
  if {[dict size $stages] == 1} continue
  set expected {}
  for {set stage 0} {$stage < [dict size $stages]} {incr stage} { lappend expected $stage }
  if {[lsort -integer [dict keys $stages]] ne $expected} {
    error "synchronizer $key has stages [dict keys $stages]"
  }
  incr synchronizers
}

# DOMAINS AND STRIPS
set domain_units [dict create]
dict for {key stages} $units {
  set flops [lmap stage [lsort -integer [dict keys $stages]] { dict get $stages $stage }]
  set port [clock_port [lindex $flops 0]]
  if {![dict exists $chains $port]} {
    error "[[lindex $flops 0] getName] is clocked from '$port', not core_clk or ring_clk"
  }
  dict lappend domain_units $port $flops
}

set report [open $reports/4_place_scan.rpt w]
dict for {port chain_pair} $chains {
  set by_x [lsort -integer -index 0 [lmap flops [dict get $domain_units $port] {
    list [lindex [[lindex $flops 0] getLocation] 0] $flops
  }]]
  set total [tcl::mathop::+ {*}[lmap entry $by_x { llength [lindex $entry 1] }]]
  set strips {{} {}}
  set count 0
  foreach entry $by_x {
    set strip [expr {$count < $total / 2 ? 0 : 1}]
    lset strips $strip [concat [lindex $strips $strip] [list [lindex $entry 1]]]
    incr count [llength [lindex $entry 1]]
  }
  set pin_x {}
  foreach chain $chain_pair {
    lappend pin_x [list [[[lindex [[$block findBTerm "scan_in\[$chain\]"] getBPins] 0] getBBox] xMin] $chain]
  }
  set ordered_chains [lmap entry [lsort -integer -index 0 $pin_x] { lindex $entry 1 }]

  foreach chain $ordered_chains strip $strips {
    # order
    set in_port [$block findBTerm "scan_in\[$chain\]"]
    set in_x [[[lindex [$in_port getBPins] 0] getBBox] xMin]
    set xs [lmap flops $strip { lindex [[lindex $flops 0] getLocation] 0 }]
    set middle [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
    set first_westward [expr {$in_x > $middle}]
    set keyed {}
    foreach flops $strip {
      lassign [[lindex $flops 0] getLocation] x y
      set band [expr {([$core yMax] - $y) / $band_height}]
      set westward [expr {($band % 2 == 0) == $first_westward}]
      lappend keyed [list $band [expr {$westward ? -$x : $x}] $flops]
    }
    set order [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }]
    for {set last [expr {[llength $order] - 1}]} {$last >= 0} {incr last -1} {
      if {[llength [lindex $order $last]] == 1} break
    }
    set order [concat [lreplace $order $last $last] [list [lindex $order $last]]]
    set flops [concat {*}$order]

    # scan in
    set in_net [$in_port getNet]
    if {$in_net eq "NULL"} {
      set in_net [odb::dbNet_create $block "scan_in_$chain"]
      $in_port connect $in_net
    }
    set in_buffer [odb::dbInst_create $block $scan_buffer scan_in_buffer_$chain]
    set chain_net [odb::dbNet_create $block scan_chain_${chain}_in]
    [$in_buffer findITerm A] connect $in_net
    [$in_buffer findITerm Y] connect $chain_net
    place_at_pin $in_buffer $in_port

    # flops
    foreach flop $flops {
      [$flop findITerm SI] connect $chain_net
      [$flop findITerm SE] connect $scan_en_net
      set chain_net [[$flop findITerm QN] getNet]
      if {$chain_net eq "NULL"} {
        set chain_net [odb::dbNet_create $block scan_chain_${chain}_[$flop getId]]
        [$flop findITerm QN] connect $chain_net
      }
    }

    # scan out
    # The RTL ties the pin low, through synthesis's buffer if it has one: the buffer becomes the
    # chain's output buffer, and ties left driving nothing go.
    set out_port [$block findBTerm "scan_out\[$chain\]"]
    set out_net [$out_port getNet]
    set driver [net_driver $out_net]
    if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
      set out_buffer [$driver getInst]
      set tie_net [[$out_buffer findITerm A] getNet]
      [$out_buffer findITerm A] disconnect
    } else {
      set tie_net $out_net
      $out_port disconnect
      set out_net [odb::dbNet_create $block scan_chain_${chain}_out]
      $out_port connect $out_net
      set out_buffer [odb::dbInst_create $block $scan_buffer scan_out_buffer_$chain]
      [$out_buffer findITerm Y] connect $out_net
    }
    [$out_buffer findITerm A] connect $chain_net
    place_at_pin $out_buffer $out_port
    if {$tie_net ne "NULL" && ![llength [$tie_net getBTerms]] \
        && ![llength [lsearch -all -inline [lmap iterm [$tie_net getITerms] { $iterm getIoType }] INPUT]]} {
      foreach iterm [$tie_net getITerms] {
        odb::dbInst_destroy [$iterm getInst]
      }
      odb::dbNet_destroy $tie_net
    }
    set line "scan chain $chain on $port: [llength $flops] flops, first [[lindex $flops 0] getName], last [[lindex $flops end] getName]"
    puts $line
    puts $report $line
  }
}
puts $report "synchronizers kept whole in the chains: $synchronizers"
close $report
global_connect
