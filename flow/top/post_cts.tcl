# port budgets against the built tree, then repair
set ::clock_tree_built 1
source $::env(TOP_SDC_FILE)
estimate_parasitics -placement

# eq_tready's capture flops
set block [ord::get_db_block]
set ready_flops {}
foreach path [find_timing_paths -path_delay min -corner fast -from [get_ports eq_tready] -group_path_count 1000 -endpoint_path_count 1 -slack_max 0] {
  set inst [sta::sta_to_db_inst [[get_property $path endpoint] instance]]
  if {[lsearch $ready_flops $inst] < 0 && ![string match ICG* [[$inst getMaster] getName]]} {
    lappend ready_flops $inst
  }
}

# root buffer of a clock net, and whether a clock gate lies between
proc clock_origin {net} {
  set gated 0
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || [string match clock_root_* [$driver getName]]} {
      return [list $driver $gated]
    }
    if {[string match ICG* [[$driver getMaster] getName]]} {
      set gated 1
      set net [[$driver findITerm CLK] getNet]
    } else {
      set net [[$driver findITerm A] getNet]
    }
  }
}

# The tree leaves eq_tready's flops some 130 ps after the mean at FF and
# before it at SS, and the port has no common clock path with them, so no
# delay fits both hold and setup. They move to the ungated leaf of their
# own group tree whose flops sit nearest the mean at both corners.
if {[llength $ready_flops]} {
  set latencies [dict get [::clock_arrival::latencies] core_clk]
  set means {}
  dict for {pin corners} $latencies {
    dict for {corner time} $corners {
      dict lappend means $corner $time
    }
  }
  set means [dict map {corner times} $means {expr {[tcl::mathop::+ {*}$times] / [llength $times]}}]
  set group_root [lindex [clock_origin [[[lindex $ready_flops 0] findITerm CLK] getNet]] 0]
  set leaf ""
  set leaf_offset 1e9
  set seen {}
  dict for {pin corners} $latencies {
    set net [[sta::sta_to_db_pin $pin] getNet]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    lassign [clock_origin $net] origin gated
    if {$gated || $origin ne $group_root} {
      continue
    }
    set offset 0
    dict for {corner time} $corners {
      set offset [expr {max($offset, abs($time - [dict get $means $corner]))}]
    }
    if {$offset < $leaf_offset} {
      set leaf_offset $offset
      set leaf $net
    }
  }
  puts "eq_tready flops: [llength $ready_flops] to [$leaf getName], [format %.1f [expr {$leaf_offset * 1e12}]] ps off the mean"
  foreach inst $ready_flops {
    set clock_pin [$inst findITerm CLK]
    $clock_pin disconnect
    $clock_pin connect $leaf
  }
  estimate_parasitics -placement
}

# Hold repair needs more buffers on this tree than the default share of
# 20% of the instances, and would stop the step with RSZ-0060.
repair_timing_helper -max_buffer_percent 60
detailed_placement
check_placement -verbose
