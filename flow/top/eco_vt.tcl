source $::env(COMMON_DIR)/platform.tcl
source $::env(COMMON_DIR)/sdc.tcl
set_thread_count $::env(THREADS)
set out [file normalize $::env(OUT_DIR)]
set reports $out/reports
set input $::env(ECO_INPUT)
set output $::env(ECO_OUTPUT)

# THRESHOLD SWAP ECO
# The kit draws each cell alike in its three threshold flavours, with the same outline and pins, so
# a swap of flavour leaves every placement and wire of the routed database as it is. Cells on the
# data paths that miss setup at SS move to the fastest flavour, and cells on the paths that miss
# hold at FF to the slowest, where the other check keeps its margin. Registers, clock gates and
# the clock network keep their cells. Extraction drops the router's patches from the database, so
# this session only writes the list of swaps, and eco_vt_apply.tcl makes them on the routed
# database as the router left it.
read_db $out/$input.odb
set corners {slow fast}
source $::env(COMMON_DIR)/libraries.tcl
read_liberty -corner slow $::env(LANE_LIB_SLOW)
read_liberty -corner fast $::env(LANE_LIB_FAST)
set_dont_use $dont_use
source $::env(TOP_DIR)/eco_state.tcl
set block [ord::get_db_block]
set db [ord::get_db]

# Nets named as cells get a suffix, as in the final stage (STA-1652 otherwise).
rename_nets_off_cells $block

# PARASITICS
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out/${output}_before.spef
read_spef -corner slow $out/${output}_before.spef
read_spef -corner fast $out/${output}_before.spef
set ::clock_tree_built 1
read_sdc_checked $::env(TOP_SDC)
report_state $reports/${output}_before.rpt

set swaps [open $reports/${output}_swaps.rpt w]

# The data path cells of a path that may change flavour: database instance and output pin.
proc path_cells {path} {
  set cells {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {![get_property $pin is_port] && [get_property $pin direction] eq "output"} {
      set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
      set master [$inst getMaster]
      if {[$master isBlock]} continue
      if {[regexp {^(DFF|SDF|ICG|DHL|DLL|ASYNC)} [$master getName]]} continue
      if {[$inst isDoNotTouch]} continue
      lappend cells [list $inst $pin]
    }
  }
  return $cells
}

proc swap_flavour {inst suffix} {
  global db dont_use swaps
  set name [[$inst getMaster] getName]
  if {![regexp {^(.*)_ASAP7_75t_(R|L|SL)$} $name -> base current]} { return 0 }
  if {$current eq $suffix} { return 0 }
  set new ${base}_ASAP7_75t_$suffix
  foreach pattern $dont_use {
    if {[string match $pattern $new]} { return 0 }
  }
  set master [$db findMaster $new]
  if {$master eq "NULL" || [$master getWidth] != [[$inst getMaster] getWidth]} { return 0 }
  $inst swapMaster $master
  puts $swaps "[$inst getName] $name $new"
  return 1
}

# The launching register of a hold path: database instance and its pins, or nothing.
proc launch_register {path} {
  set pin [get_property [lindex [get_property $path points] 0] pin]
  if {[get_property $pin is_port]} { return {} }
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  if {![regexp {^(DFF|SDF)} [[$inst getMaster] getName]] || [$inst isDoNotTouch]} { return {} }
  return [list $inst [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction!=internal"]]
}

# The paths and their slacks are read before any swap of a pass, which leaves the paths stale.

# HOLD
# A cell slows down only with 40 ps of setup left through it. A scan path from one register
# straight into the next has no cell between them, and top-30's last hold misses at FF were of
# that kind, so the launching register changes flavour too, with 40 ps of setup left at each of
# its data pins and outputs and 5 ps of hold at its inputs, since the slowest flavour's setup and
# hold times are the longest.
for {set pass 0} {$pass < 3} {incr pass} {
  set paths [find_timing_paths -path_delay min -group_path_count 5000 -endpoint_path_count 1 -slack_max 0]
  set cells {}
  set registers {}
  foreach path $paths {
    lappend cells {*}[path_cells $path]
    set register [launch_register $path]
    if {$register ne ""} { lappend registers $register }
  }
  set chosen {}
  foreach cell $cells {
    lassign $cell inst pin
    if {[get_property $pin slack_max] >= 40} { lappend chosen $inst }
  }
  foreach register $registers {
    lassign $register inst pins
    set room 1
    foreach pin $pins {
      if {[get_property $pin direction] eq "input" && [get_property $pin lib_pin_name] eq "CLK"} continue
      set slack [get_property $pin slack_max]
      if {[string is double -strict $slack] && $slack < 40} { set room 0 }
      if {[get_property $pin direction] eq "input"} {
        set slack [get_property $pin slack_min]
        if {[string is double -strict $slack] && $slack < 5} { set room 0 }
      }
    }
    if {$room} { lappend chosen $inst }
  }
  set swapped 0
  foreach inst [lsort -unique $chosen] {
    incr swapped [swap_flavour $inst R]
  }
  puts "hold pass $pass: [llength $paths] endpoints, $swapped cells to the slowest flavour"
  if {$swapped == 0} break
}

# SLEW
# The driver of a net with a sink over the slew limit takes the fastest flavour, with 15 ps of hold
# left through it. Its lower output resistance takes a little off the slew at the end of the wire.
sta::redirect_string_begin
report_check_types -max_slew -violators -max_count 1000000 -no_line_splits
set text [sta::redirect_string_end]
set chosen {}
set over 0
foreach line [split $text "\n"] {
  if {![regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> name]} continue
  incr over
  set pin [get_pins -quiet $name]
  if {$pin eq ""} continue
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} continue
  set dbnet [sta::sta_to_db_net $net]
  if {$dbnet eq "NULL" || [$dbnet getSigType] eq "CLOCK"} continue
  foreach driver [get_pins -quiet -of_objects $net -filter "direction==output"] {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(DFF|SDF|ICG|DHL|DLL|ASYNC)} [$master getName]] || [$inst isDoNotTouch]} continue
    if {[get_property $driver slack_min] >= 15} { lappend chosen $inst }
  }
}
set swapped 0
foreach inst [lsort -unique $chosen] {
  incr swapped [swap_flavour $inst SL]
}
puts "slew pass: $over pins over the limit, $swapped drivers to the fastest flavour"

# SETUP
# A cell speeds up only with 15 ps of hold left through it.
for {set pass 0} {$pass < 4} {incr pass} {
  set paths [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 1 -slack_max 0]
  set cells {}
  foreach path $paths {
    lappend cells {*}[path_cells $path]
  }
  set chosen {}
  foreach cell $cells {
    lassign $cell inst pin
    if {[get_property $pin slack_min] >= 15} { lappend chosen $inst }
  }
  set swapped 0
  foreach inst [lsort -unique $chosen] {
    incr swapped [swap_flavour $inst SL]
  }
  puts "setup pass $pass: [llength $paths] endpoints, $swapped cells to the fastest flavour"
  if {$swapped == 0} break
}
close $swaps

report_state $reports/${output}_after.rpt
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded \
  -fields {capacitance slew fanout} -digits 1 > $reports/${output}_paths.rpt
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded \
  -fields {capacitance slew fanout} -digits 1 > $reports/${output}_hold.rpt

