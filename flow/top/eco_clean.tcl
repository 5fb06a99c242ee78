source $::env(COMMON_DIR)/platform.tcl
set_thread_count $::env(THREADS)
set out [file normalize $::env(OUT_DIR)]
set reports $out/reports
set input $::env(ECO_INPUT)
set output $::env(ECO_OUTPUT)

# LAST ROUTER ROUNDS
# The wire ECO's router stopped after its twenty rounds with one M3 spacing violation left (net17940
# against a VSS shape, run top-33). On a database whose every net is routed, the router keeps the
# wires (the same wire length on every layer, to the micron, after its 0th round) and its later
# rounds work only where a rule is broken; reading the database back, its 0th round counted 9
# violations where the route had reported 1 (8 of them M6 spacing), and three rounds left 2:
# net17940's again, and a host wire against lane 2's M6 pin (run top-33). With CLEAN_RIP = 1 the
# signal nets that the input's violation report names lose their wires first, and the router
# routes them again on their guides among the wires that stay.
read_db $out/$input.odb
set block [ord::get_db_block]
set stream [open $::env(CLEAN_REPORT)]
set text [read $stream]
close $stream
set left [regexp -all -line {^violation type:} $text]
puts "violations in [file tail $::env(CLEAN_REPORT)]: $left"
if {$::env(CLEAN_RIP)} {
  set ripped {}
  foreach {- name} [regexp -all -inline {net:(\S+)} $text] {
    set net [$block findNet $name]
    if {$net eq "NULL"} { error "$name: no such net in $input" }
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial] || $name in $ripped} continue
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    if {[llength [$net getGuides]] == 0} { error "$name: no guides to route it again" }
    lappend ripped $name
  }
  puts "wires taken off: $ripped"
}
if {$left > 0} {
  set_routing_layers -signal M2-M7 -clock M2-M7
  detailed_route -via_in_pin_bottom_layer M5 -via_in_pin_top_layer M6 -output_drc $reports/${output}_drc.rpt \
    -droute_end_iter $::env(CLEAN_ITERATIONS) -verbose 1
} else {
  close [open $reports/${output}_drc.rpt w]
}
write_db $out/$output.odb
