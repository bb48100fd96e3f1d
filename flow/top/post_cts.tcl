source [file join [file dirname [info script]] legalize.tcl]
source [file join [file dirname [info script]] balance.tcl]
set block [ord::get_db_block]

# The tree step's clock-net repair puts a buffer at the far end of the
# core_clk and hclk climbs, next to their first buffers, which adds a
# stage and shortens nothing. It goes, and the port nets stay whole.
# remove_buffers with no name would strip every buffer, the tree too.
if {[info exists ::env(TOP_CLOCK_NDR)] && $::env(TOP_CLOCK_NDR)} {
  set port_buffers {}
  foreach port {core_clk test_clk hclk} {
    foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]] && ![string match clock_* [$inst getName]]} {
        lappend port_buffers [$inst getName]
      }
    }
  }
  if {[llength $port_buffers]} {
    remove_buffers {*}$port_buffers
    puts "post_cts.tcl: $port_buffers taken off the port nets"
  }
  foreach port {core_clk test_clk hclk} {
    [[$block findBTerm $port] getNet] setDoNotTouch 1
  }
}

# With scan_mode unbuffered, its slew of over 3 ns reaches the clock muxes
# and the arrivals that the chains are balanced on. TOP_SELECT_EARLY
# buffers the select nets first.
if {[info exists ::env(TOP_SELECT_EARLY)] && $::env(TOP_SELECT_EARLY)} {
  source [file join [file dirname [info script]] select_nets.tcl]
  foreach port {scan_mode scan_divider_enable} {
    set_case_analysis 0 [get_ports $port]
  }
}

# wide branches of the tree builder split before any balance
if {[info exists ::env(TOP_CTS_SPLIT_FANOUT)] && $::env(TOP_CTS_SPLIT_FANOUT) > 0} {
  set span [expr {[info exists ::env(TOP_CTS_SPLIT_SPAN)] ? $::env(TOP_CTS_SPLIT_SPAN) : 1e9}]
  set load_reach [expr {[info exists ::env(TOP_CTS_SPLIT_LOAD_REACH)] ? $::env(TOP_CTS_SPLIT_LOAD_REACH) : 1e9}]
  # A split moves the twins of a buffer's loads away from it, so the
  # passes go on until none splits: on the first try of the fifth run the
  # root of group 0's region-0 tree spread over 124.6 um only after its
  # loads had split.
  set total 0
  for {set pass 0} {$pass < 4} {incr pass} {
    set count [split_clock_branches $::env(TOP_CTS_SPLIT_FANOUT) $span $load_reach]
    puts "post_cts.tcl: pass $pass, $count branches of more than $::env(TOP_CTS_SPLIT_FANOUT) clock buffers, over $span um or over $load_reach fF um split"
    incr total $count
    if {$count == 0} break
  }
  if {$count != 0} { error "post_cts.tcl: branches still split after four passes" }
  puts "post_cts.tcl: $total branches split"
}

# A gate with a tree of its own stands beside its output buffer, which
# the tree builder moved to the root of that tree: on the fifth run the
# output aligner's aligned-word gate (ICGx1) stood 51 um from its
# BUFx24 and read 98.7 ps at TT there, and the routed ECO stage resized
# six such gates after the balance. Its tie cells go with it.
if {[info exists ::env(TOP_GATE_OUTPUT)] && $::env(TOP_GATE_OUTPUT) ne ""} {
  set moved 0
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm GCLK] getNet]
    if {$net eq "NULL"} continue
    set loads {}
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} { lappend loads [$iterm getInst] }
    }
    if {[llength $loads] != 1 || ![string match gate_drive_out_* [[lindex $loads 0] getName]]} continue
    lassign [[lindex $loads 0] getLocation] buffer_x buffer_y
    lassign [$inst getLocation] gate_x gate_y
    if {abs($buffer_x - $gate_x) + abs($buffer_y - $gate_y) < [ord::microns_to_dbu 5]} continue
    $inst setLocation $buffer_x $buffer_y
    $inst setPlacementStatus PLACED
    bring_ties $inst
    incr moved
  }
  detailed_placement
  puts "post_cts.tcl: $moved gates moved beside their output buffers"
}

# gated branches first, since they move the region means that the chains
# are set to
if {[info exists ::env(TOP_GATE_DIRECT)] && $::env(TOP_GATE_DIRECT) > 0} {
  source [file join [file dirname [info script]] gates.tcl]
  estimate_parasitics -placement
  set_propagated_clock [all_clocks]
  rehang_gates core_clk
  for {set pass 0} {$pass < 2} {incr pass} {
    estimate_parasitics -placement
    if {![raise_late_gates core_clk 12e-12]} break
  }
}

# chain balance on the placement's parasitics
balance_chains 5 {estimate_parasitics -placement} 1
if {[info exists ::env(TOP_PARTITION_TRIM)] && [llength $::env(TOP_PARTITION_TRIM)]} {
  # the spine, hclk and test-control chains are set again against the
  # partitions' trimmed arrival, the partition chains keeping their length
  if {[trim_partition_chains $::env(TOP_PARTITION_TRIM) $::env(TOP_CHAIN_TRIM_DELAY)]} {
    balance_chains 3 {estimate_parasitics -placement} 1
  }
}
if {[info exists ::env(TOP_CHAIN_TRIM)] && [llength $::env(TOP_CHAIN_TRIM)]} {
  # get_property reads slews in the liberty's unit, ps
  puts "post_cts.tcl: [trim_chains $::env(TOP_CHAIN_TRIM) $::env(TOP_CHAIN_TRIM_DELAY) $::env(TOP_CHAIN_TRIM_SLEW)] chains trimmed"
}
detailed_placement
estimate_parasitics -placement
foreach inst [$block getInsts] {
  if {[regexp {^clock_(partition|spine|hclk|control)_} [$inst getName]]} { $inst setPlacementStatus FIRM }
}

# select and scan nets, then port budgets against the built tree and repair
# every cell that these steps add or resize is legalised around the rest
set before [cell_masters]
# With the select nets buffered early, their case analysis is lifted
# again here, so that case_nets.tcl's design repair sees the scan_mode
# net: held constant, its 187 loads kept one BUFx8 and 1.7 ns of slew
# through routing (run top-shallow, third run).
if {[info exists ::env(TOP_SELECT_EARLY)] && $::env(TOP_SELECT_EARLY)} {
  foreach port {scan_mode scan_divider_enable} {
    unset_case_analysis [get_ports $port]
  }
}
source [file join [file dirname [info script]] case_nets.tcl]
foreach name $::moved_port_buffers {
  dict unset before $name
}
set ::clock_tree_built 1
source $::env(TOP_SDC_FILE)
estimate_parasitics -placement

# Hold repair needs more buffers on this tree than the default share of
# 20% of the instances, and would stop the step with RSZ-0060.
repair_timing_helper -max_buffer_percent 60
legalize_changed $before
check_placement -verbose
