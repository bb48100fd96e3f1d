set block [ord::get_db_block]
if {![info exists ::select_nets_done]} {
  source [file join [file dirname [info script]] select_nets.tcl]
}

# Scan inputs stand under case analysis in func, and scan outputs are
# constant behind their scan_mode gates, so the flow's port buffers pass
# over both. Each gets a buffer where its channel reaches the spine, the
# first rows above its pin, and design repair below sees their nets.
source [file join [file dirname [info script]] geometry.tcl]
set spine_entry [expr {[lindex [partition_rows] 0] + [[partition_master] getHeight] + [ord::microns_to_dbu 2.0]}]
set scan_ports {}
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_(in|out)\[(\d+)\]$} [$bterm getName] -> direction index]} continue
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y $spine_entry
  set net [[$bterm getNet] getName]
  if {$direction eq "in"} {
    set port [get_ports [$bterm getName]]
    lappend scan_ports $port
    unset_case_analysis $port
  }
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net [get_nets $net] \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -buffer_name scan_${direction}_${index}_port -net_name scan_${direction}_${index}_port
}
puts "case_nets.tcl: [llength $scan_ports] scan inputs and their outputs buffered at their pins"

# The port buffers of the other south-edge signals on M7 (the flow's input and
# output buffers, and those of scan_mode and scan_divider_enable) move
# above their pins too, so that every south-edge net runs straight up M7
# (port_guides.tcl). post_cts.tcl legalises them with the new cells.
set ::moved_port_buffers {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  if {[$box yMin] != [[$block getDieArea] yMin] || [[$box getTechLayer] getName] ne "M7"} continue
  set iterms [$net getITerms]
  if {[llength $iterms] != 1} continue
  set inst [[lindex $iterms 0] getInst]
  if {![string match BUF* [[$inst getMaster] getName]]} continue
  $inst setLocation [expr {([$box xMin] + [$box xMax]) / 2}] $spine_entry
  $inst setPlacementStatus PLACED
  lappend ::moved_port_buffers [$inst getName]
}
puts "case_nets.tcl: [llength $::moved_port_buffers] south-edge port buffers moved above their pins"

estimate_parasitics -placement
repair_design
foreach port {scan_mode scan_divider_enable} {
  set_case_analysis 0 [get_ports $port]
}
foreach port $scan_ports {
  set_case_analysis 0 $port
}
