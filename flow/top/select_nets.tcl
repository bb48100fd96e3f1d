# scan_mode and scan_divider_enable stand under case analysis in every
# mode, so the flow's port buffers and design repair pass over their nets.
# Unbuffered, scan_mode reached the clock muxes with slews over 3 ns,
# which OpenSTA still carries through the mux into the late clock
# arrivals (70 ps at the fast corner). Each port gets a buffer at its pin,
# and design repair runs once with the case analysis lifted.
set block [ord::get_db_block]
foreach port {scan_mode scan_divider_enable} {
  set bterm [$block findBTerm $port]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  unset_case_analysis [get_ports $port]
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net [get_nets $port] \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -buffer_name ${port}_input -net_name ${port}_buffered
}

# Each tap's clock mux select pins get a buffer of their own beside them,
# so that the slew of the long scan_mode net stays off the clock paths.
proc buffered_net {port} {
  foreach iterm [[[[ord::get_db_block] findBTerm $port] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      foreach out [[$iterm getInst] getITerms] {
        if {[$out isOutputSignal]} {
          return [$out getNet]
        }
      }
    }
  }
  error "case_nets.tcl: no buffer after $port"
}
set taps {}
foreach iterm [[buffered_net scan_mode] getITerms] {
  if {[$iterm isInputSignal] && [regexp {^u_test_control/u_(group|hclk)_mux} [string map {\\ ""} [[$iterm getInst] getName]]]} {
    lassign [[$iterm getInst] getLocation] x y
    dict lappend taps [expr {round($x / 20000.0)}] $iterm
  }
}
if {![dict size $taps]} {
  error "case_nets.tcl: no clock mux select pin found on scan_mode"
}
dict for {tap iterms} $taps {
  set loads {}
  foreach iterm $iterms {
    lappend loads [get_pins [string map {\\ ""} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]]
  }
  lassign [[[lindex $iterms 0] getInst] getLocation] x y
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -load_pins $loads \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -buffer_name scan_mode_clock_select_$tap -net_name scan_mode_clock_select_$tap
  puts "case_nets.tcl: [llength $loads] clock mux select pins on scan_mode_clock_select_$tap"
}
set ::select_nets_done 1
