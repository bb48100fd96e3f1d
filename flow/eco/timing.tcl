source $::env(SCRIPTS_DIR)/util.tcl
source [file join [file dirname [info script]] .. top open_gates.tcl]
open_gate_corners
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/5_route.odb
set ::clock_tree_built 1
read_sdc [file join [file dirname $::env(TOP_SDC_FILE)] freshet_top_$::env(ECO_MODE).sdc]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_route_eco.spef
}

# the whole top, then the paths of the new cells
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_check_types -max_slew -max_capacitance -violators
set added [get_cells -quiet {eco1_* u_core_registers/stall_age* u_core_registers/slot_write_age*}]
puts "timing: [llength $added] new cells"
foreach corner $::env(CORNERS) {
  report_checks -corner $corner -path_delay min -through $added -group_path_count 5 -digits 1
  report_checks -corner $corner -path_delay max -through $added -group_path_count 3 -digits 1
}
