source $::env(SCRIPTS_DIR)/util.tcl
source [file join [file dirname [info script]] open_gates.tcl]
open_gate_corners
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(ECO_SOURCE).odb
source $::env(PLATFORM_DIR)/setRC.tcl
source [file join [file dirname [info script]] parasitics.tcl]
set_wire_rc -clock -layer M5
set_thread_count $::env(NUM_CORES)

set ::clock_tree_built 1
read_sdc $::env(TOP_SDC_FILE)
set routed [expr {[string match 5_* $::env(ECO_SOURCE)] || [string match 6_* $::env(ECO_SOURCE)]}]
if {$routed} {
  routed_parasitics $::env(RESULTS_DIR)/$::env(ECO_TARGET)_eco.spef
} else {
  estimate_parasitics -placement
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

set block [ord::get_db_block]
set margin $::env(HOLD_SLACK_MARGIN)

# places and masters before any edit: legalisation moves only new and
# resized cells
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [$inst getLocation]
}
source [file join [file dirname [info script]] legalize.tcl]
set masters [cell_masters]

# routed database: fillers out and the router told of the edits
if {$routed} {
  remove_fillers
  set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTING_LAYER_ADJUSTMENT)
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  global_route -start_incremental
}

# Clock cells that the typical-corner session found over the transition
# target (clock_slew_eco.tcl) take their stronger cells first, and their
# nets are extracted again, since a replaced cell's nets lose their
# parasitics in the timer.
if {$routed && [info exists ::env(ECO_CLOCK_SWAPS)] && $::env(ECO_CLOCK_SWAPS) ne ""} {
  source [file join [file dirname [info script]] clock_slew.tcl]
  set in [open $::env(ECO_CLOCK_SWAPS)]
  set clock_swaps 0
  set clock_splits 0
  while {[gets $in line] >= 0} {
    lassign $line name master_name
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "hold_eco: clock swap $line names no cell" }
    if {$master_name eq "split"} {
      # the twin is new and the cell moves, so both are legalised below
      dict unset masters $name
      split_clock_cell $inst
      incr clock_splits
      continue
    }
    if {$master_name eq "buffer"} {
      buffer_clock_gate $inst $::env(ECO_CLOCK_BUFFER)
      incr clock_splits
      continue
    }
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} { error "hold_eco: clock swap $line names no master" }
    $inst swapMaster $master
    # the distribution's cells are FIRM, which legalisation would not move
    $inst setPlacementStatus PLACED
    incr clock_swaps
  }
  close $in
  puts "hold_eco: $clock_swaps clock cells resized and $clock_splits split or buffered for clock slew"
  if {$clock_swaps + $clock_splits > 0} {
    routed_parasitics $::env(RESULTS_DIR)/$::env(ECO_TARGET)_eco.spef
    report_worst_slack -max -digits 1
    report_worst_slack -min -digits 1
  }
}

# The output ports of core_clk take ECO_OUTPUT_MARGIN ps more for setup,
# in the flow only: their budgets count from the register at the mean
# arrival, which at the top is the spine registers' mean and in the flat
# design mostly the partitions'. On the fourth run of variant shallow
# eq_tdata[17] passed sign-off by 0.1 ps and missed by 11.4 ps flat, with
# the flow's 5 ps margin met. Each such budget, as the timer holds it, is
# set again that much larger.
if {$routed && [info exists ::env(ECO_OUTPUT_MARGIN)] && $::env(ECO_OUTPUT_MARGIN) > 0} {
  set written [file join $::env(RESULTS_DIR) $::env(ECO_TARGET)_eco_outputs.sdc]
  write_sdc $written
  set in [open $written]
  set tightened 0
  while {[gets $in line] >= 0} {
    if {![regexp {^set_output_delay ([0-9.]+) (-clock \[get_clocks \{core_clk\}\] -max .*)$} $line -> value rest]} continue
    eval "set_output_delay [expr {$value + $::env(ECO_OUTPUT_MARGIN)}] $rest"
    incr tightened
  }
  close $in
  if {$tightened == 0} { error "hold_eco: no output delay of core_clk found in $written" }
  puts "hold_eco: $tightened output budgets of core_clk $::env(ECO_OUTPUT_MARGIN) ps tighter for setup"
  report_worst_slack -max -digits 1
}

# The last setup misses of func at SS on the routed database, by sizing
# and threshold swaps alone: a resized cell keeps its nets, so their
# extracted parasitics stay valid, where a new buffer's net would be timed
# on wire-load estimates (EST-0027; the slew repair of variant m7eco of run
# top-guided). ECO_SETUP_MARGIN is the margin above zero at the flow's
# extraction. Hold, judged after it, takes the resized cells into account.
if {$routed && [info exists ::env(ECO_SETUP_MARGIN)]} {
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100 \
    -skip_buffering -skip_gate_cloning -skip_buffer_removal -verbose
  # Slew at cell pins by sizing alone as well, ECO_SLEW_MARGIN percent
  # under the kit's limit, the routed nets extracted again after each pass:
  # on the closure top, four inverters driving 240 um into partition 6 had
  # 0.330 to 0.381 ns at SS after routing.
  if {[info exists ::env(ECO_SLEW_MARGIN)]} {
    source [file join [file dirname [info script]] slew_sizing.tcl]
    set slew_resized 0
    for {set pass 0} {$pass < 3} {incr pass} {
      set count [slew_sizing $::env(ECO_SLEW_MARGIN)]
      incr slew_resized $count
      if {$count == 0} break
      routed_parasitics $::env(RESULTS_DIR)/$::env(ECO_TARGET)_eco.spef
    }
    puts "hold_eco: $slew_resized resizing steps for slew"
  }
  set resized 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $masters $name] && [dict get $masters $name] ne [[$inst getMaster] getName]} {
      incr resized
    }
  }
  puts "hold_eco: $resized cells resized for setup and slew"
  if {$resized > $::env(ECO_MAX_CELLS)} {
    error "hold_eco: $resized resized cells exceed the routed ECO's limit of $::env(ECO_MAX_CELLS)"
  }
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
}
set delay_cell [[ord::get_db] findMaster $::env(ECO_DELAY_CELL)]

# A delay cell adds about ECO_STEP_FAST ps at the fast corner and at most
# ECO_STEP_SLOW ps at the slow one. A chain ahead of an endpoint pin covers
# the worst hold miss of any mode, as far as func setup at the slow corner
# allows.
set step_fast $::env(ECO_STEP_FAST)
set step_slow $::env(ECO_STEP_SLOW)

# misses by pin: the slow corner's from func, the fast corner's from every mode
set need_fast [dict create]
set need_slow [dict create]
proc add_need {corner pin slack} {
  global need_fast need_slow margin
  upvar 0 [expr {$corner eq "slow" ? "need_slow" : "need_fast"}] needs
  set need [expr {$margin - $slack}]
  if {![dict exists $needs $pin] || [dict get $needs $pin] < $need} {
    dict set needs $pin $need
  }
}
foreach corner {slow fast} {
  foreach path [find_timing_paths -path_delay min -corner $corner -group_path_count 100000 -endpoint_path_count 1 -slack_max $margin] {
    add_need $corner [get_full_name [get_property $path endpoint]] [get_property $path slack]
  }
}
foreach file $::env(ECO_NEEDS) {
  set in [open $file]
  while {[gets $in line] >= 0} {
    lassign $line corner pin slack
    add_need $corner $pin $slack
  }
  close $in
}

# timer names hold brackets, which get_pins reads as patterns
proc timer_pin {name} {
  return [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
}

# chain length per pin
set chains [dict create]
set short {}
set ports {}
foreach pin [lsort -unique [concat [dict keys $need_fast] [dict keys $need_slow]]] {
  set sta_pin [timer_pin $pin]
  if {$sta_pin eq ""} {
    lappend ports $pin
    continue
  }
  set count 0
  if {[dict exists $need_fast $pin]} {
    set count [expr {max($count, int(ceil([dict get $need_fast $pin] / $step_fast)))}]
  }
  if {[dict exists $need_slow $pin]} {
    set count [expr {max($count, int(ceil([dict get $need_slow $pin] / $step_slow)))}]
  }
  set setup 1e9
  foreach path [find_timing_paths -path_delay max -corner slow -to $sta_pin -group_path_count 1 -endpoint_path_count 1] {
    set setup [get_property $path slack]
  }
  set room [expr {int(floor(($setup - $margin) / $step_slow))}]
  if {$room < $count} {
    lappend short [list $pin $count $room]
    set count [expr {max($room, 0)}]
  }
  if {$count > 0} {
    dict set chains $pin $count
  }
}
puts "hold_eco: [dict size $chains] pins get delay chains of [tcl::mathop::+ 0 {*}[dict values $chains]] cells"
puts "hold_eco: [llength $short] pins with less setup room than their hold miss needs"
foreach item [lrange [lsort -integer -decreasing -index 1 $short] 0 19] {
  puts "  short: [lindex $item 0] needs [lindex $item 1] cells, room for [lindex $item 2]"
}
puts "hold_eco: [llength $ports] port endpoints left to the constraints' owners: [lrange $ports 0 9]"

# A routed database takes only the last few paths; more means that closure
# before routing failed, and the incremental route would not converge.
set cells [tcl::mathop::+ 0 {*}[dict values $chains]]
if {$routed && $cells > $::env(ECO_MAX_CELLS)} {
  error "hold_eco: $cells delay cells exceed the routed ECO's limit of $::env(ECO_MAX_CELLS)"
}
if {$routed && $cells == 0 && (![info exists resized] || $resized == 0)} {
  puts "hold_eco: nothing to repair, the routed database copied unchanged"
  if {$::env(ECO_TARGET) ne $::env(ECO_SOURCE)} {
    file copy -force $::env(RESULTS_DIR)/$::env(ECO_SOURCE).odb $::env(RESULTS_DIR)/$::env(ECO_TARGET).odb
  }
  exit
}


# chains of delay cells at each pin, named by the stage that they join
set touched {}
set index 0
set prefix hold_eco[lindex [split $::env(ECO_SOURCE) _] 0]
dict for {pin count} $chains {
  set iterm [sta::sta_to_db_pin [timer_pin $pin]]
  if {$iterm eq "NULL"} {
    set slash [string last / $pin]
    set inst [$block findInst [string map {[ \\[ ] \\]} [string range $pin 0 [expr {$slash - 1}]]]]
    if {$inst eq "NULL" || [set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]] eq "NULL"} {
      puts "hold_eco: no database pin for $pin, left unrepaired"
      continue
    }
  }
  set net [$iterm getNet]
  lappend touched $net
  lassign [[$iterm getInst] getLocation] x y
  for {set i 0} {$i < $count} {incr i} {
    set cell [odb::dbInst_create $block $delay_cell ${prefix}_$index]
    set output [odb::dbNet_create $block ${prefix}_net_$index]
    incr index
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    $iterm disconnect
    [$cell findITerm A] connect $net
    [$cell findITerm Y] connect $output
    $iterm connect $output
    set net $output
  }
}
global_connect

set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
legalize_changed $masters
check_placement -verbose

# nets of moved cells lose their wires
if {$routed} {
  set moved 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] ne [$inst getLocation]} {
      incr moved
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
          lappend touched [$iterm getNet]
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
  puts "hold_eco: $moved cells moved, wires of $destroyed nets rerouted"
  global_route -end_incremental
  # The detailed router takes every net from its guides again, and kept
  # the old wires beside the new ones: on the clocked top it reached
  # 839,402 markers at half its first pass. So every signal net loses its
  # wires and is routed anew from its guides, about the time of the first
  # detailed route.
  set cleared 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr cleared
    }
  }
  puts "hold_eco: wires of all $cleared routed signal nets cleared for the detailed route"
  source [file join [file dirname [info script]] port_guides.tcl]
  detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt \
    -droute_end_iter 64 -verbose 1
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement
  # The database is written before extraction, which drops the router's
  # patches: written after it, the closure top lost every minimum-area
  # patch (25,870 Min_Area markers on M2 and 8 wires missing from the GDS
  # in sign-off, run top-closure).
  write_db $::env(RESULTS_DIR)/$::env(ECO_TARGET).odb
  routed_parasitics $::env(RESULTS_DIR)/$::env(ECO_TARGET)_eco.spef
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
} else {
  estimate_parasitics -placement
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  write_db $::env(RESULTS_DIR)/$::env(ECO_TARGET).odb
}
