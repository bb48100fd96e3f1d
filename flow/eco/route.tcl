source [file join [file dirname [info script]] edit.tcl]
source [file join [file dirname [info script]] .. top parasitics.tcl]

# Every signal net loses its wires and is routed again from its guides, as
# in the top's routed ECO stage: the detailed router keeps old wires beside
# new ones, and routing only the touched nets left 620,000 to 971,000
# markers on this top.
set cleared 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr cleared
  }
}
puts "eco: wires of all $cleared routed signal nets cleared"
source [file join [file dirname [info script]] .. top port_guides.tcl]
detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt \
  -droute_end_iter 64 -verbose 1
check_placement

# written before extraction, which drops the router's patches
write_db $::env(RESULTS_DIR)/5_route.odb
routed_parasitics $::env(RESULTS_DIR)/5_route_eco.spef
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
