source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(ECO_SOURCE).odb
source $::env(PLATFORM_DIR)/setRC.tcl
set_thread_count $::env(NUM_CORES)
source [file join [file dirname [info script]] legalize.tcl]
source [file join [file dirname [info script]] balance.tcl]

# chain balance on the routed database
# The chains were set on the placement's parasitics; routed, the arrivals
# move by tens of ps. One round on the extracted parasitics resizes them.
set ::clock_tree_built 1
source $::env(TOP_SDC_FILE)
extract_parasitics -ext_model_file $::env(RCX_RULES)
set block [ord::get_db_block]
set before [cell_masters]
set chains_before {}
foreach inst [$block getInsts] {
  if {[regexp {^clock_(partition|spine|hclk|control)_} [$inst getName]]} { lappend chains_before [$inst getName] }
}
remove_fillers
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTING_LAYER_ADJUSTMENT)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -start_incremental
set changed [balance_chains 1 {} 0]
puts "clock_eco: [llength $changed] chains resized: $changed"
if {![llength $changed]} {
  global_route -end_incremental
  filler_placement $::env(FILL_CELLS)
  write_db $::env(RESULTS_DIR)/$::env(ECO_TARGET).odb
  exit
}
legalize_changed $before

# every net of a resized chain is routed again
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  foreach prefix $changed {
    if {[string match ${prefix}_* $name]} {
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} { lappend touched [$iterm getNet] }
      }
    }
  }
}
set destroyed 0
foreach net [lsort -unique $touched] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
puts "clock_eco: wires of $destroyed nets rerouted"
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/5_clock_eco_drc.rpt -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
extract_parasitics -ext_model_file $::env(RCX_RULES)
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
write_db $::env(RESULTS_DIR)/$::env(ECO_TARGET).odb
