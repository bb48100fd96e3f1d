source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(TEST_SKEW_SOURCE).odb
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5

set ::clock_tree_built 1
read_sdc $::env(TOP_SDC_FILE)
if {[string match 5_* $::env(TEST_SKEW_SOURCE)]} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
} else {
  estimate_parasitics -placement
}

# func clock arrival at each group mux's output, midway between early and late
set out [open $::env(RESULTS_DIR)/func_group_arrivals.txt w]
for {set g 0} {$g < 4} {incr g} {
  sta::worst_slack_cmd max
  set pin [get_pins clock_root_group_mux_$g/A]
  set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  set time [dict get $arrivals core_clk $::env(CORNERS)]
  puts $out "$g [expr {$time * 1e12}]"
  puts "group $g func arrival at its mux [format %.1f [expr {$time * 1e12}]] ps"
}
close $out
