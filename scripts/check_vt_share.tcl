source scripts/check_results.tcl
set level $::env(LEVEL)
set check_key vt_share_$level
set limit 32.0
need_file $::env(DB)
read_db $::env(DB)
set db [ord::get_db]
set block [ord::get_db_block]

# COUNTED CELLS
# Standard cells only: macros and partitions are blocks, and fill, decap (both CORE SPACER in
# ASAP7) and taps (CORE WELLTAP) carry no logic. Ties, buffers, clock cells and flops count.
proc counted {master} {
  expr {![$master isBlock] && [string match CORE* [$master getType]]
        && [$master getType] ni {CORE_SPACER CORE_WELLTAP}}
}

set cells {}
foreach inst [$block getInsts] {
  if {[counted [$inst getMaster]]} { lappend cells $inst }
}
if {[llength $cells] == 0} {
  puts "FAIL no standard cells in $::env(DB)"
  exit 1
}

# PLANTED FAULT
# BREAK=slvt swaps 40% of the cells to their SLVT twins, in memory.
if {[planted]} {
  if {$::env(BREAK) ne "slvt"} { error "unknown fault $::env(BREAK)" }
  if {[$db findMaster INVx1_ASAP7_75t_SL] eq "NULL"} {
    read_lef /opt/orfs/flow/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef
  }
  set wanted [expr {int(0.4 * [llength $cells])}]
  set swapped 0
  foreach inst $cells {
    if {$swapped >= $wanted} break
    set name [[$inst getMaster] getName]
    if {[string match *_ASAP7_75t_SL $name]} continue
    set twin [$db findMaster [regsub {_ASAP7_75t_[LR]$} $name _ASAP7_75t_SL]]
    if {$twin ne "NULL" && [$inst swapMaster $twin]} { incr swapped }
  }
  puts "planting fault: $swapped cells swapped to SLVT"
}

# SHARES
set count 0
set area 0.0
set total_area 0.0
foreach inst $cells {
  set master [$inst getMaster]
  set cell_area [expr {double([$master getWidth]) * [$master getHeight] / 1e6}]
  set total_area [expr {$total_area + $cell_area}]
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr count
    set area [expr {$area + $cell_area}]
  }
}
set share [expr {100.0 * $count / [llength $cells]}]
set area_share [expr {100.0 * $area / $total_area}]
puts "counted: standard cells without fill, decap and taps; limit $limit% by count"
result slvt [expr {$share <= $limit}] [format "%.1f%% (%d of %d cells, %.1f%% of cell area)" $share $count [llength $cells] $area_share]
finish
