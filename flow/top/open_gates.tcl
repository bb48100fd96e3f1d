# Library copies with the clock gates' clock arcs unconditional
# The kit's ICG cells give their CLK to GCLK arc the condition
# (ENA) + (!ENA * SE). With it, OpenSTA passes no transition through a gate
# whose ENA is not known, so the flow's timing read 41 ps or less below the
# aligner gates where sign-off read 123.6 ps (third run of variant shallow),
# and judged every register below a gate on an ideal edge. Each library
# whose name holds SEQ is copied into folder without that condition; the
# others are used as they are. Returns the new list and the number of
# conditions taken out; a SEQ library without one stops the step.
proc open_gate_libs {libs folder} {
  file mkdir $folder
  set result {}
  set patched 0
  foreach lib $libs {
    if {![file exists $lib]} { error "open_gates: no library $lib" }
    if {![string match *SEQ* [file tail $lib]]} {
      lappend result $lib
      continue
    }
    set in [open $lib]
    set text [read $in]
    close $in
    set count [regsub -all {when : "\(ENA\) \+ \(!ENA \* SE\)";} $text "" text]
    if {$count == 0} { error "open_gates: no clock-gate condition found in $lib" }
    incr patched $count
    set copy [file join $folder [file tail $lib]]
    set out [open $copy w]
    puts -nonewline $out $text
    close $out
    lappend result $copy
  }
  return [list $result $patched]
}

# The same for every loaded corner's list (CORNERS, NAME_LIB_FILES), ahead
# of the flow's read_liberty.tcl, when ECO_OPEN_GATES is 1.
proc open_gate_corners {} {
  if {![info exists ::env(ECO_OPEN_GATES)] || !$::env(ECO_OPEN_GATES)} return
  foreach corner $::env(CORNERS) {
    set key [string toupper $corner]_LIB_FILES
    set folder [file join $::env(RESULTS_DIR) open_gate_libs]
    if {[info exists ::env(ECO_MODE)]} { set folder [file join $folder $::env(ECO_MODE)] }
    lassign [open_gate_libs $::env($key) [file join $folder $corner]] ::env($key) count
    puts "open_gates: $count clock-gate conditions taken out of the $corner libraries"
  }
}
