source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(TEST_SKEW_SOURCE).odb
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use $::env(DONT_USE_CELLS)
set_thread_count $::env(NUM_CORES)

set ::clock_tree_built 1
read_sdc [file join [file dirname $::env(TOP_SDC_FILE)] freshet_top_shift.sdc]

# On a routed database the new cells' nets and the nets of moved cells are
# routed again incrementally, and the placement estimate stands in for
# them until then.
set routed [string match 5_* $::env(TEST_SKEW_SOURCE)]
if {$routed} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  remove_fillers
  set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTING_LAYER_ADJUSTMENT)
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  global_route -start_incremental
} else {
  estimate_parasitics -placement
}
report_worst_slack -min -digits 1

set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [$inst getLocation]
}
set touched {}
set delay_cell [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
set fine_cell [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]

# worst fast-corner hold slack, in ps, of the paths from some cells to the
# endpoints whose names match a pattern
proc worst_hold {from pattern} {
  set worst 1e9
  foreach path [find_timing_paths -path_delay min -corner fast -from $from -group_path_count 100000 -endpoint_path_count 1 -slack_max $::env(HOLD_SLACK_MARGIN)] {
    if {[regexp $pattern [get_full_name [get_property $path endpoint]]]} {
      set worst [expr {min($worst, [get_property $path slack])}]
    }
  }
  return $worst
}

# chain of delay cells ahead of one input pin, placed at the pin
proc delay_chain {sink count name {master ""}} {
  global block delay_cell touched
  if {$master eq ""} {
    set master $delay_cell
  }
  set net [$sink getNet]
  lappend touched $net
  lassign [[$sink getInst] getLocation] x y
  for {set i 0} {$i < $count} {incr i} {
    set index [llength [$block getInsts]]
    set cell [odb::dbInst_create $block $master ${name}_$index]
    set output [odb::dbNet_create $block ${name}_net_$index]
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    $sink disconnect
    [$cell findITerm A] connect $net
    [$cell findITerm Y] connect $output
    $sink connect $output
    set net $output
  }
  estimate_parasitics -placement
}

# mean fast-corner latency, in ps, of a clock's registers whose names match
# one pattern and not another
proc mean_latency {clock include exclude} {
  set times {}
  dict for {pin corners} [dict get [::clock_arrival::latencies] $clock] {
    set name [get_full_name $pin]
    if {[regexp $include $name] && ![regexp $exclude $name] && [dict exists $corners fast]} {
      lappend times [dict get $corners fast]
    }
  }
  return [expr {[tcl::mathop::+ {*}$times] / [llength $times] * 1e12}]
}

# chain ahead of a clock pin until its registers reach a target latency,
# sized from the delay of its first cell
proc delay_to_latency {sink clock include exclude target name} {
  set before [mean_latency $clock $include $exclude]
  if {$target - $before < 10} {
    puts "$name: none needed, mean latency [format %.1f $before] ps against [format %.1f $target] ps"
    return
  }
  delay_chain $sink 1 $name
  set latency [mean_latency $clock $include $exclude]
  set step [expr {max($latency - $before, 1.0)}]
  set count [expr {min(int(round(($target - $latency) / $step)), 80)}]
  if {$count > 0} {
    delay_chain $sink $count $name
  } else {
    set count 0
  }
  set latency [mean_latency $clock $include $exclude]
  puts "$name: [expr {$count + 1}] delay cells, mean latency from [format %.1f $before] to [format %.1f $latency] ps against [format %.1f $target] ps"
}

# Four cells give the delay of one cell at the fast corner, from which the
# rest of the chain is sized. Later rounds take up what the first missed.
proc delay_until_met {sink from pattern name} {
  set target $::env(HOLD_SLACK_MARGIN)
  set before [worst_hold $from $pattern]
  set added 0
  if {$before < $target} {
    delay_chain $sink 4 $name
    set added 4
    set slack [worst_hold $from $pattern]
    set step [expr {max(($slack - $before) / 4.0, 1.0)}]
    for {set round 0} {$round < 6 && $slack < $target} {incr round} {
      set count [expr {min(int(ceil(($target - $slack) / $step)), 80)}]
      delay_chain $sink $count $name
      incr added $count
      set last $slack
      set slack [worst_hold $from $pattern]
      set step [expr {max(($slack - $last) / double($count), 1.0)}]
    }
  } else {
    set slack $before
  }
  puts "$name: $added delay cells, worst hold slack from [format %.1f $before] to [format %.1f $slack] ps"
}

# test_clk has no tree of its own and reaches the four group muxes at
# other times than core_clk does, which func never sees. Func hold repair
# has settled the paths between groups against func's offsets at the
# muxes, so each group gate's clock is delayed until the test clocks reach
# the muxes with the same offsets. The delay goes after the gate, whose
# enable is timed against its clock pin. BUFx4 cells take the bulk and
# BUFx2 cells trim to within half a step.
proc mux_arrival {g} {
  sta::worst_slack_cmd max
  set pin [get_pins clock_root_group_mux_$g/A]
  set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  return [expr {[dict get $arrivals shift_clk$g fast] * 1e12}]
}
set func_arrival {}
set in [open $::env(RESULTS_DIR)/func_group_arrivals.txt]
while {[gets $in line] >= 0} {
  lassign $line g time
  dict set func_arrival $g $time
}
close $in
set offset -1e9
for {set g 0} {$g < 4} {incr g} {
  set test_arrival($g) [mux_arrival $g]
  set offset [expr {max($offset, $test_arrival($g) - [dict get $func_arrival $g])}]
}
for {set g 0} {$g < 4} {incr g} {
  set target [expr {[dict get $func_arrival $g] + $offset}]
  set gate_output [[[$block findInst u_test_control/u_group_gate_$g/u_icg] findITerm GCLK] getNet]
  foreach iterm [$gate_output getITerms] {
    if {[$iterm isInputSignal]} {
      set gate_clock $iterm
    }
  }
  set added 0
  foreach master [list $delay_cell $fine_cell] {
    set arrival [mux_arrival $g]
    if {$target - $arrival < 6} {
      continue
    }
    delay_chain $gate_clock 1 group_${g}_test_delay $master
    incr added
    set step [expr {max([mux_arrival $g] - $arrival, 1.0)}]
    set count [expr {int(($target - [mux_arrival $g]) / $step + ($master eq $fine_cell ? 0.5 : 0.0))}]
    if {$count > 0} {
      delay_chain $gate_clock [expr {min($count, 60)}] group_${g}_test_delay $master
      incr added [expr {min($count, 60)}]
    }
  }
  puts "group_${g}_test_delay: $added delay cells, test arrival at the mux from [format %.1f $test_arrival($g)] to [format %.1f [mux_arrival $g]] ps against [format %.1f $target] ps"
}

# In the test modes hclk's flops take group 1's test clock through the
# hclk mux, where their short tree leaves them some 450 ps ahead of group
# 1's tree. A chain after the mux moves them to group 1. In func it only
# delays hclk, whose ports count from its own mean and whose crossings
# ignore latency.
set ahb_root [[$block findInst clock_root_hclk_mux] findITerm A]
set group_one [mean_latency shift_clk1 . {^u_ahb_registers/}]
delay_to_latency $ahb_root shift_clk1 {^u_ahb_registers/} {^$} $group_one ahb_test_delay

# se_retimed launches on the edge on which group 3 still captures with
# the old enable, from a test_clk flop that the group trees trail by
# their whole latency. The delay goes once ahead of the scan_mode gate at
# the root of the scan-enable tree instead of into every leaf.
set level -1
foreach inst [$block getInsts] {
  if {[regexp {^scan_enable_tree_(\d+)_0$} [$inst getName] -> depth] && $depth > $level} {
    set level $depth
    set top [$inst findITerm A]
  }
}
foreach iterm [[$top getNet] getITerms] {
  if {[$iterm isOutputSignal]} {
    set gate [$iterm getInst]
  }
}

# the gate input whose net leads back, through buffers that repair or an
# earlier pass put in, to the retiming flop in u_test_control
proc origin {net} {
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || [string match u_test_control/* [$driver getName]]} {
      return [expr {$driver eq "" ? "" : [$driver getName]}]
    }
    set input [$driver findITerm A]
    if {$input eq "NULL" || ![regexp {^(BUF|INV|HB)} [[$driver getMaster] getName]]} {
      return [$driver getName]
    }
    set net [$input getNet]
  }
}
foreach iterm [$gate getITerms] {
  if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [string match u_test_control/* [origin [$iterm getNet]]]} {
    set trunk $iterm
  }
}
if {![info exists trunk]} {
  error "test_skew.tcl: no input of [$gate getName] leads back to u_test_control"
}
delay_until_met $trunk [get_cells u_test_control/scan_enable_retimed*] {/(SE|scan_enable)$} scan_enable_delay

set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
check_placement -verbose

if {$routed} {
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] ne [$inst getLocation]} {
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
          lappend touched [$iterm getNet]
        }
      }
    }
  }
  foreach net [lsort -unique $touched] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS_DIR)/5_test_skew_drc.rpt -verbose 1
  filler_placement $::env(FILL_CELLS)
  global_connect
  extract_parasitics -ext_model_file $::env(RCX_RULES)
} else {
  estimate_parasitics -placement
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

write_db $::env(RESULTS_DIR)/$::env(TEST_SKEW_TARGET).odb
