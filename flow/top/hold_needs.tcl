source $::env(SCRIPTS_DIR)/util.tcl
source [file join [file dirname [info script]] open_gates.tcl]
open_gate_corners
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(ECO_SOURCE).odb
source $::env(PLATFORM_DIR)/setRC.tcl
source [file join [file dirname [info script]] parasitics.tcl]
set_wire_rc -clock -layer M5

set ::clock_tree_built 1
read_sdc [file join [file dirname $::env(TOP_SDC_FILE)] freshet_top_$::env(ECO_MODE).sdc]
set ::block [ord::get_db_block]
set routed [expr {[string match 5_* $::env(ECO_SOURCE)] || [string match 6_* $::env(ECO_SOURCE)]}]

# Paths from an input port get ECO_PORT_MARGIN more, and every path of the
# mode ECO_MODE_MARGIN more, each named below where it is set (flow/top.mk).
set ::port_margin [expr {[info exists ::env(ECO_PORT_MARGIN)] ? $::env(ECO_PORT_MARGIN) : 0}]
set ::mode_margin [expr {[info exists ::env(ECO_MODE_MARGIN)] ? $::env(ECO_MODE_MARGIN) : 0}]

# the south-edge inputs whose nets port_guides.tcl routes straight up M7
proc guided_ports {} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set names {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT"} continue
    set bpin [lindex [$bterm getBPins] 0]
    if {$bpin eq ""} continue
    set box [lindex [$bpin getBoxes] 0]
    if {[[$box getTechLayer] getName] eq "M7" && [$box yMin] == [$die yMin]} {
      lappend names [$bterm getName]
    }
  }
  return $names
}

# hold misses of this mode at each loaded corner, by endpoint pin; a pass
# judges the paths whose startpoint passes the filter
set ::needs [dict create]
proc collect {filter} {
  upvar #0 needs needs port_margin port_margin mode_margin mode_margin block block
  foreach name $::env(CORNERS) {
    foreach path [find_timing_paths -path_delay min -corner $name -group_path_count 100000 -endpoint_path_count 1 \
        -slack_max [expr {$::env(HOLD_SLACK_MARGIN) + $port_margin + $mode_margin}]] {
      set start [get_full_name [get_property $path startpoint]]
      if {![{*}$filter $start]} continue
      set slack [expr {[get_property $path slack] - $mode_margin}]
      if {[$block findBTerm $start] ne "NULL"} {
        set slack [expr {$slack - $port_margin}]
      }
      set key [list $name [get_full_name [get_property $path endpoint]]]
      if {$slack <= $::env(HOLD_SLACK_MARGIN) && (![dict exists $needs $key] || [dict get $needs $key] > $slack)} {
        dict set needs $key $slack
      }
    }
  }
}
proc any_start {start} { return 1 }

if {$routed} {
  # routed nets by extraction
  routed_parasitics $::env(RESULTS_DIR)/$::env(ECO_SOURCE)_$::env(ECO_MODE).spef
  report_worst_slack -min -digits 1
  collect any_start
} else {
  # Before routing, nets go by their placement with the platform's signal
  # layer. The south-edge port nets are routed on M7 by port_guides.tcl,
  # where the placement's estimate made each scan_in hold path 56 to 125 ps
  # slower than sign-off's extraction of the routed M7 net at FF (run
  # top-guided): so paths from those ports are judged in a second pass with
  # every signal net on M7, the others in the first pass as placed.
  set guided [guided_ports]
  puts "hold_needs: [llength $guided] south-edge inputs on M7 judged with M7 wires"
  if {[llength $guided] == 0} { error "hold_needs: no south-edge input on M7" }
  set ::guided_set [dict create]
  foreach name $guided { dict set ::guided_set $name 1 }
  proc unguided {start} { return [expr {![dict exists $::guided_set $start]}] }
  proc guided {start} { return [dict exists $::guided_set $start] }
  estimate_parasitics -placement
  report_worst_slack -min -digits 1
  collect unguided
  set_wire_rc -signal -layer M7
  estimate_parasitics -placement
  report_worst_slack -min -digits 1
  collect guided
}

set out [open $::env(ECO_NEEDS) w]
dict for {key slack} $::needs {
  puts $out [list {*}$key $slack]
}
close $out
puts "hold_needs: [dict size $::needs] endpoint misses in $::env(ECO_MODE) written to $::env(ECO_NEEDS)"
