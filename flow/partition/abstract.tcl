source $::env(SCRIPTS_DIR)/load.tcl

# one corner a session
# with both loaded the fast view takes the slow clock-to-output and hides hold at the top
if {[llength $::env(CORNERS)] != 1} { error "name one corner in CORNERS" }
set view_corner $::env(CORNERS)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(ABSTRACT_SOURCE).odb
source $::env(PLATFORM_DIR)/setRC.tcl

# constraints without the port driver
# write_timing_model would fold the driver into every arc, and the top times its own
rename set_driving_cell ""
proc set_driving_cell {args} {}
set ::clock_tree_built 1
source $::env(PARTITION_SDC)

set spef $::env(RESULTS_DIR)/$::env(ABSTRACT_SOURCE).spef
if {[file exists $spef]} {
  read_spef $spef
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

# views
set_clock_latency -source 0 [all_clocks]
write_timing_model $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$view_corner.lib
write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef

# register clock insertion at this corner, for the top's tree
lassign [::clock_arrival::measure core_clk] clock pins means
set times {}
dict for {pin corners} $pins { lappend times {*}[dict values $corners] }
set insertion [open $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$view_corner.insertion w]
puts $insertion [format "mean %.1f min %.1f max %.1f registers %d" [expr {[lindex [dict values $means] 0] * 1e12}] \
  [expr {[tcl::mathfunc::min {*}$times] * 1e12}] [expr {[tcl::mathfunc::max {*}$times] * 1e12}] [llength $times]]
close $insertion
