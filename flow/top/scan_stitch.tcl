source [file join [file dirname [info script]] .. common scan_chains.tcl]

set block [ord::get_db_block]
set buffer BUFx4_ASAP7_75t_R
set tree_buffer BUFx12_ASAP7_75t_R

# stagger group of a flop: walk its clock back over buffers and clock gates
# to the group mux (the hclk mux carries group 1's test clock)
proc clock_group {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set name [string map {\\ ""} [$driver getName]]
    if {[regexp {^u_test_control/u_group_mux_([0-3])/} $name -> group]} {
      return $group
    }
    if {[string match u_test_control/u_hclk_mux/* $name]} {
      return 1
    }
    switch -glob [[$driver getMaster] getName] {
      ICG* { set net [[$driver findITerm CLK] getNet] }
      BUF* { set net [[$driver findITerm A] getNet] }
      default { return "" }
    }
  }
  return ""
}

# flops by group
# the test-control flops form their own chain in the RTL, so their scan
# inputs are tied off
set tie [placed_buffer $block TIELOx1_ASAP7_75t_R test_control_scan_tie 0 0]
set tied [odb::dbNet_create $block test_control_scan_tie_net]
[$tie findITerm L] connect $tied
set groups {{} {} {} {}}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  if {[string match u_test_control/* [string map {\\ ""} [$inst getName]]]} {
    $tie setLocation {*}[$inst getLocation]
    [$inst findITerm SE] connect $tied
    [$inst findITerm SI] connect $tied
    continue
  }
  set group [clock_group $inst]
  if {$group eq ""} {
    error "[$inst getName] is on no group clock"
  }
  lset groups $group [concat [lindex $groups $group] [list $inst]]
}

# chains per group from the port count: eight partitions of 16, then the
# spine regions, then the test-control chain
set ports 0
foreach bterm [$block getBTerms] {
  if {[string match scan_in* [$bterm getName]]} {
    incr ports
  }
}
set first_chain 128
set per_group [expr {($ports - $first_chain - 1) / 4}]
set max_length $::env(TOP_CHAIN_LENGTH)
set synchronizers [synchronizer_paths $::env(RESULTS_DIR)/1_2_yosys.v $::env(DESIGN_NAME)]

# scan enable: the retimed enable that the partitions take
set enable [[[$block findInst u_partition_0] findITerm scan_enable] getNet]
set mode [[$block findBTerm scan_mode] getNet]

set enable_sinks {}
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
puts $report "chain order flop"
for {set group 0} {$group < 4} {incr group} {
  set flops [lindex $groups $group]
  set count [llength $flops]
  if {$count > $per_group * $max_length} {
    error "group $group has $count flops, more than $per_group chains of $max_length hold"
  }

  # Hilbert order over the group's bounding box
  set left 1e18
  set bottom 1e18
  set right -1e18
  set top -1e18
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set left [expr {min($left, $x)}]
    set bottom [expr {min($bottom, $y)}]
    set right [expr {max($right, $x)}]
    set top [expr {max($top, $y)}]
  }
  set order 10
  set scale [expr {((1 << $order) - 1) / double(max($right - $left, $top - $bottom, 1))}]
  set ranked {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    lappend ranked [list [hilbert_index [expr {int(($x - $left) * $scale)}] [expr {int(($y - $bottom) * $scale)}] $order] [$inst getName] $inst]
  }
  set ranked [lmap entry [lsort -integer -index 0 [lsort -index 1 $ranked]] { lindex $entry 2 }]

  lappend enable_sinks {*}[lmap inst $ranked { $inst findITerm SE }]

  # segments, none ending on a synchronizer
  set start 0
  for {set k 0} {$k < $per_group} {incr k} {
    set chain [expr {$first_chain + $group * $per_group + $k}]
    set length [expr {$count / $per_group + ($k < $count % $per_group)}]
    set segment [lrange $ranked $start [expr {$start + $length - 1}]]
    incr start $length
    for {set end [expr {$length - 1}]} {$end >= 0} {incr end -1} {
      set name [string map {\\ ""} [[lindex $segment $end] getName]]
      set blocked 0
      foreach path $synchronizers {
        if {[string first $path/ $name] == 0} {
          set blocked 1
        }
      }
      if {!$blocked} {
        break
      }
    }
    if {$end < 0} {
      error "chain $chain has no flop that may end it"
    }
    set last [lindex $segment $end]
    set segment [concat [lreplace $segment $end $end] [list $last]]

    set input [$block findBTerm "scan_in\[$chain\]"]
    if {[$input getNet] eq "NULL"} {
      $input connect [odb::dbNet_create $block scan_in_$chain]
    }
    set net [buffered_input $input scan_in$chain $buffer]
    set position 0
    foreach inst $segment {
      [$inst findITerm SI] connect $net
      set qn [$inst findITerm QN]
      if {[$qn getNet] eq "NULL"} {
        $qn connect [odb::dbNet_create $block [$inst getName]_scan]
      }
      set net [$qn getNet]
      puts $report "$chain $position [$inst getName]"
      incr position
    }

    # outputs are gated by scan_mode, like the partitions' chains
    set output [$block findBTerm "scan_out\[$chain\]"]
    set pin [$output getBBox]
    set gate [placed_buffer $block AND2x2_ASAP7_75t_R scan_out${chain}_gate [$pin xCenter] [$pin yCenter]]
    set gated [odb::dbNet_create $block scan_out${chain}_gated]
    [$gate findITerm A] connect $net
    [$gate findITerm B] connect $mode
    [$gate findITerm Y] connect $gated
    buffered_output $output scan_out$chain $gated $buffer
  }
  puts "Stitched $count flops of group $group into $per_group chains."
}
close $report

# One tree from the scan_mode gate reaches every enable pin, partitions
# and clock gates included: in function the gate output is constant, so
# repair_design would leave the net unbuffered.
foreach iterm [$enable getITerms] {
  if {[$iterm isInputSignal]} {
    lappend enable_sinks $iterm
    $iterm disconnect
  }
}
set enable_sinks [lmap entry [lsort -integer -index 0 [lmap pin $enable_sinks { list [[$pin getBBox] xCenter] $pin }]] { lindex $entry 1 }]
buffer_tree $enable $enable_sinks $tree_buffer scan_enable_tree 24 6
global_connect
