# Sessions after placement time several corners, or one other than the slow one.  Corners must
# be named before the first library is read, so read_liberty is wrapped before the common setup
# runs: each slow-corner file it names is read again for every corner in $corners.  The SRAMs
# and the partitions' own views follow their own names (one typical view, one file a corner).
if {![info exists corners]} {
  set corners {ss ff}
}
define_corners {*}$corners

proc corner_file {file corner} {
  set upper [string toupper $corner]
  if {[regsub {_SS_nldm_} $file "_${upper}_nldm_" renamed]} {
    return $renamed
  }
  if {[regsub {_ss\.lib$} $file "_${corner}.lib" renamed]} {
    return $renamed
  }
  return $file
}

rename read_liberty read_liberty_all
proc read_liberty {file} {
  foreach corner $::corners {
    read_liberty_all -corner $corner [corner_file $file $corner]
  }
}

source [file join [file dirname [info script]] setup.tcl]

rename read_liberty {}
rename read_liberty_all read_liberty

