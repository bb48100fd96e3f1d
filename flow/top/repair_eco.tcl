source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(ECO_SOURCE).odb
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
set_thread_count $::env(NUM_CORES)

set ::clock_tree_built 1
read_sdc $::env(TOP_SDC_FILE)
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

set block [ord::get_db_block]
remove_fillers
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTING_LAYER_ADJUSTMENT)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -start_incremental
set locations [dict create]
foreach inst [$block getInsts] {
  dict set locations [$inst getName] [$inst getLocation]
}
set pins_before [dict create]
foreach net [$block getNets] {
  dict set pins_before [$net getName] [llength [$net getITerms]]
}

proc pin_centre {bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  return [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# Scan ports stand under case analysis in every mode, so the flow's port
# buffers and design repair passed over them. Each one that meets logic
# directly gets a buffer at its pin.
set buffered 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || ![regexp {^scan_(in|out)\[} [$bterm getName]]} {
    continue
  }
  set cells [$net getITerms]
  if {[llength $cells] == 1 && [string match BUF* [[[[lindex $cells 0] getInst] getMaster] getName]]} {
    continue
  }
  regsub -all {[^A-Za-z0-9]} [$bterm getName] {} name
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net [get_nets [$net getName]] \
    -location [pin_centre $bterm] -buffer_name ${name}_port -net_name ${name}_port
  incr buffered
}
puts "repair_eco: $buffered scan ports buffered"

# test_clk's own registers get a buffer beside them, which the clock checks
# take as its tree
set bterm [$block findBTerm test_clk]
set loads {}
set sum_x 0
set sum_y 0
foreach iterm [[$bterm getNet] getITerms] {
  if {[$iterm isInputSignal] && [regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]]} {
    lappend loads [get_pins [string map {[ \\[ ] \\]} "[string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"]]
    lassign [[$iterm getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
}
if {[llength $loads]} {
  insert_buffer -buffer_cell BUFx12_ASAP7_75t_R -load_pins $loads \
    -location [list [ord::dbu_to_microns [expr {$sum_x / [llength $loads]}]] [ord::dbu_to_microns [expr {$sum_y / [llength $loads]}]]] \
    -buffer_name test_clk_register_root -net_name test_clk_register_root
}
puts "repair_eco: [llength $loads] test_clk registers behind their own buffer"

# slews of the scan links that the new port buffers now drive
foreach port {scan_mode scan_divider_enable} {
  unset_case_analysis [get_ports $port]
}
unset_case_analysis [get_ports scan_in*]
estimate_parasitics -placement
repair_design
global_connect

set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
check_placement -verbose

# wires of new or changed nets and of moved cells go
set touched {}
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $locations $name] && [dict get $locations $name] ne [$inst getLocation]} {
    incr moved
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
        lappend touched [$iterm getNet]
      }
    }
  }
}
foreach net [$block getNets] {
  if {![dict exists $pins_before [$net getName]] || [dict get $pins_before [$net getName]] != [llength [$net getITerms]]} {
    lappend touched $net
  }
}
set destroyed 0
foreach net [lsort -unique $touched] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
puts "repair_eco: $moved cells moved, wires of $destroyed nets rerouted"
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/5_repair_drc.rpt -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
write_db $::env(RESULTS_DIR)/$::env(ECO_TARGET).odb
