# Lines go out as they come, so that a crash leaves the results before it.
fconfigure stdout -buffering line

set failures 0
set checked 0

# PENDING
# A miss listed in signoff/pending as CHECKKEY_ITEM (check_key is set by each check) is printed
# but does not fail the run, unless a fault is planted.
set pending {}
if {[file exists signoff/pending]} {
  set stream [open signoff/pending]
  foreach line [split [read $stream] \n] {
    if {[regexp {^(\S+)} $line -> key]} { lappend pending $key }
  }
  close $stream
}

# RESULTS
proc result {name ok figure} {
  global failures checked pending check_key
  incr checked
  set key ${check_key}_[lindex $name 0]
  if {$ok} {
    puts "PASS $name $figure"
  } elseif {$key in $pending && ![info exists ::env(BREAK)]} {
    puts "FAIL $name $figure (pending: $key)"
  } else {
    puts "FAIL $name $figure"
    incr failures
  }
}

proc finish {} {
  global failures checked
  if {$checked == 0} {
    puts "FAIL nothing was checked"
    exit 1
  }
  puts "$checked checks, $failures failed"
  exit [expr {$failures ? 1 : 0}]
}

proc need_file {path} {
  if {![file exists $path]} {
    puts "FAIL missing $path"
    exit 1
  }
}

proc planted {} {
  expr {[info exists ::env(BREAK)] && $::env(BREAK) ne ""}
}
