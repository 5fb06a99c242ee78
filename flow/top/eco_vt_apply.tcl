source $::env(COMMON_DIR)/platform.tcl
set out [file normalize $::env(OUT_DIR)]
set input $::env(ECO_INPUT)
set output $::env(ECO_OUTPUT)

read_db $out/$input.odb
set block [ord::get_db_block]
set db [ord::get_db]

# SWAPS
# One line a cell: instance, old master, new master.
set swaps [open $out/reports/${output}_swaps.rpt]
set count 0
while {[gets $swaps line] >= 0} {
  lassign [split $line " "] name old new
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne $old} {
    error "swap list does not match the routed database at $name"
  }
  $inst swapMaster [$db findMaster $new]
  incr count
}
close $swaps
puts "threshold swaps made: $count"

write_db $out/$output.odb
