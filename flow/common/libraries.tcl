source $platform_dir/liberty_suppressions.tcl

# One corner a session, or a list of corners for repair at all of them together.
if {[info exists corners]} {
  define_corners {*}$corners
  foreach corner_name $corners {
    foreach lib [set ${corner_name}_libs] {
      read_liberty -corner $corner_name $lib
    }
  }
} else {
  if {![info exists corner]} {
    set corner slow
  }
  foreach lib [set ${corner}_libs] {
    read_liberty $lib
  }
}
